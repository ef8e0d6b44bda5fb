Runs
====

One row a run, newest last. WNS, TNS and hold are at the slow corner (hold at the
fast corner once the clock tree is built), in the functional mode, with 5% OCV and
28 ps setup uncertainty. Cells count standard cells and macros, without taps.
Figures that rest on the register files' typical-only views are estimates.

===========================  ===========  ============  ========  ========  =========  ========  ===  ==========  =======  ======
Run                          Commit       Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Cells    SLVT %
===========================  ===========  ============  ========  ========  =========  ========  ===  ==========  =======  ======
2026-12-20-lanes (2)         e5f109b      synthesis     n/a       n/a       n/a        n/a       n/a  19,537      132,655  0
2026-12-20-lanes (4)         e5f109b      synthesis     n/a       n/a       n/a        n/a       n/a  21,424      147,844  0
2026-12-20-place-ties        uncommitted  global place  -1,181    -547      -19        0.10      n/a  n/a         138,888  0
2026-12-20-synth-map (1)     uncommitted  synthesis     -165      n/a       n/a        n/a       n/a  17,519      114,890  0
2026-12-20-synth-map (2)     uncommitted  synthesis     +135      n/a       n/a        n/a       n/a  18,401      122,424  0
2026-12-20-place-repair      uncommitted  placement     -3.0      -0.012    -18        0.10      n/a  19,869      124,707  0.1
2026-12-20-place-closed      ca5fe6e      placement     -3.8      -0.052    -18.8      0.099     n/a  20,119      125,994  0.1
2026-12-20-backend-trial     pre-3614278  clock tree    +9.7      0         +3.7       n/a       n/a  n/a         137,852  0.7
2026-12-20-backend-trial     pre-3614278  global route  -36.5     -4.95     -17.8      0         n/a  n/a         137,852  0.7
2026-12-20-back-record       93fceb8      clock tree    +10.2     0         +4.9       n/a       n/a  n/a         139,076  0.6
2026-12-20-back-record       93fceb8      global route  -60.9     -3.48     -10.0      0         n/a  n/a         139,076  0.6
2026-12-20-signoff-run       b5eba6c      placement     -4.7      -0.047    -19.4      0.10      n/a  20,157      125,874  0.1
2026-12-20-signoff-run       b5eba6c      clock tree    +10.1     0         +4.8       n/a       n/a  n/a         138,594  0.6
2026-12-20-signoff-run       b5eba6c      global route  -50.3     -2.84     -9.4       0         n/a  n/a         138,594  0.6
2026-12-20-signoff-run       b5eba6c      routed        -45.8     -1.96     -32.3      0         139  18,321      133,601  0.6
2026-12-20-second-signoff    075bfcb      placement     -4.7      -0.047    -19.4      0.10      n/a  20,157      125,874  0.1
2026-12-20-second-signoff    075bfcb      clock tree    +10.1     0         +5.0       n/a       n/a  n/a         139,613  0.6
2026-12-20-second-signoff    075bfcb      global route  +9.9      0         +5.0       0         n/a  n/a         139,816  0.6
2026-12-20-second-signoff    185231e      routed        +4.6      0         +0.08      0         0    18,413      134,823  0.7
2026-12-20-fanout-copies     6a51cb7      placement     -8.6      -0.127    -19.5      0.099     n/a  20,166      125,908  0.1
2026-12-20-third-signoff     6c3ab2b      placement     -3.7      -0.017    -19.4      n/a       n/a  20,221      126,584  0.1
2026-12-20-third-signoff     6c3ab2b      clock tree    +10.5     0         +9.8       n/a       n/a  n/a         143,431  0.6
2026-12-20-third-signoff     6c3ab2b      global route  +1.1      0         +9.9       0         n/a  n/a         143,815  0.7
2026-12-20-third-signoff     6c3ab2b      routed        +5.8      0         -1.8       0         0    n/a         n/a      0.8
2026-12-20-third-signoff     9325da5      routed        +5.8      0         +2.0       0         0    18,741      138,822  0.8
2026-12-21-fourth-signoff    85de3eb      placement     -4.5      -0.059    -19.3      n/a       n/a  20,352      127,238  0.1
2026-12-21-fourth-signoff    85de3eb      clock tree    +10.8     0         +8.9       n/a       n/a  n/a         144,020  0.6
2026-12-21-fourth-signoff    85de3eb      global route  +10.5     0         +10.0      0         n/a  n/a         144,261  0.6
2026-12-21-fourth-signoff    abb5b39      routed        +10.6     0         +3.5       0         0    18,847      139,268  0.6
2026-12-21-size-by-unit      5d8dd38      synthesis     n/a       n/a       n/a        n/a       n/a  18,859      125,217  0
2026-12-21-fifth-signoff     3aeeff6      placement     -4.5      -0.059    -19.3      n/a       n/a  20,352      127,238  0.1
2026-12-21-fifth-signoff     3aeeff6      clock tree    +4.6      0         +7.5       n/a       n/a  n/a         140,014  0.6
2026-12-21-fifth-signoff     3aeeff6      global route  +3.4      0         +10.0      0         n/a  n/a         140,173  0.6
2026-12-21-fifth-signoff     9070502      routed        +10.2     0         +3.1       0         0    18,584      135,180  0.7
2026-12-21-stage-retiming-3  53c7812      placement     -3.0      -0.076    -19.1      0.10      n/a  20,396      127,983  0.1
2026-12-21-stage-retiming-3  4344e1c      clock tree    +10.6     0         +9.8       n/a       n/a  n/a         140,726  0.5
2026-12-21-stage-retiming-3  4344e1c      global route  +3.0      0         +7.4       0         n/a  n/a         140,997  0.6
2026-12-21-sixth-signoff     f40361c      placement     -3.0      -0.076    -19.1      0.10      n/a  20,396      127,983  0.1
2026-12-21-sixth-signoff     f40361c      clock tree    +10.6     0         +9.8       n/a       n/a  n/a         140,726  0.5
2026-12-21-sixth-signoff     f40361c      global route  +3.0      0         +7.4       0         n/a  n/a         140,997  0.6
2026-12-21-sixth-signoff     3dbf156      routed        +5.5      0         +1.1       0         0    18,644      136,004  0.7
release-1.0                  636d2e6      routed        +5.5      0         +1.1       0         0    18,644      136,004  0.7
2026-12-22-seventh-signoff   beb93a6      routed        +4.9      0         +7.7       0         0    18,646      136,026  0.7
2026-12-22-eighth-signoff    a2988d1      placement     -5.1      -0.051    -19.4      0.10      n/a  20,376      127,968  0.1
2026-12-22-eighth-signoff    a2988d1      clock tree    +10.3     0         +9.9       n/a       n/a  n/a         140,442  0.5
2026-12-22-eighth-signoff    a2988d1      global route  +9.9      0         +9.4       0         n/a  n/a         140,800  0.5
2026-12-22-eighth-signoff    2bde14e      routed        +6.8      0         +6.0       0         0    18,606      135,811  0.6
release-1.1                  eb2cbf6      routed        +6.8      0         +6.0       0         0    18,606      135,811  0.6
2026-12-23-ninth-signoff     4d78c35      placement     -3.8      -0.046    -19.0      0.10      n/a  20,393      127,987  0.1
2026-12-23-ninth-signoff     4d78c35      clock tree    +9.5      0         +8.2       n/a       n/a  n/a         140,263  0.5
2026-12-23-ninth-signoff     4d78c35      global route  +9.3      0         +10.0      0         n/a  n/a         140,537  0.6
2026-12-23-ninth-signoff     983e662      routed        +11.1     0         +7.4       0         0    18,602      135,565  0.6
2026-12-23-tenth-signoff     cd28dac      placement     -1.5      -0.007    -20.0      0.10      n/a  20,394      128,152  0.1
2026-12-23-tenth-signoff     cd28dac      clock tree    +10.7     0         +9.5       n/a       n/a  n/a         141,159  0.6
2026-12-23-tenth-signoff     cd28dac      global route  +6.8      0         +6.1       0         n/a  n/a         141,319  0.6
2026-12-23-tenth-signoff     391dd88      routed        +6.7      0         +6.2       0         0    18,647      136,329  0.6
2026-12-23-eleventh-signoff  7772a43      placement     -3.3      -0.039    -19.8      n/a       n/a  20,372      127,985  0.2
2026-12-23-eleventh-signoff  7772a43      clock tree    +10.0     0         +8.8       n/a       n/a  n/a         134,846  n/a
2026-12-23-eleventh-signoff  7772a43      global route  +10.0     0         +8.7       0         n/a  n/a         135,216  n/a
2026-12-23-eleventh-signoff  9c302dc      routed        +8.9      0         +6.9       0         0    18,554      135,227  0.7
2026-12-24-twelfth-signoff   c64b957      placement     -3.3      -0.039    -19.8      n/a       n/a  20,372      127,985  0.2
2026-12-24-twelfth-signoff   c64b957      clock tree    +10.8     0         +8.3       n/a       n/a  n/a         135,023  n/a
2026-12-24-twelfth-signoff   c64b957      global route  +10.6     0         +8.3       0         n/a  n/a         135,461  n/a
2026-12-24-twelfth-signoff   7329987      routed        +4.7      0         +7.5       0         0    18,582      135,462  0.7
===========================  ===========  ============  ========  ========  =========  ========  ===  ==========  =======  ======

The eighth run's routed row has sign-off's figures, from ``signoff run --record``
at ``2bde14e``, after the ECO of ``242d501`` on the routed database of ``a2988d1``;
before the ECO, setup read -3.78 ps and hold -0.67 ps.

Synthesis rows give the unplaced WNS with ideal clocks and no wires: (1) mapped
flat, (2) mapped by module, on the same RTL. The back-end trial ran on the
placement of 03:29, whose RTL came just before 3614278; its hold is at the fast
corner with the tree built. The cell count of the tie-cell run includes its tap cells.

The routed row of the sign-off run is before any ECO, and has sign-off's own
figures (extracted parasitics, SS for setup, FF for hold in func). Its DRC count
is the markers of the kit's deck outside the rules that stock blocks break too, in
77 of 384 windows; the router's own check found none. Its area is the
standard-cell area without fill, and its cells are sign-off's placed count.

The second sign-off run's global-route row is after the repair on the global
routes (-43.5 ps before it). Its routed row has sign-off's figures, after an ECO
that found nothing to swap. Its DRC count is the deck's markers outside the rules
that stock blocks break too.

The third sign-off run's placement row has no overflow figure because the
placement log of that run gives none. Its global-route row is after repair (-87.1
ps before). Its first routed row has sign-off's figures after the ECO's 85 SLVT swaps, from a
sign-off run that stopped before its size count was written, so area and cells are
left out. The second routed row is the ECO rerun at 9325da5, with the hold and slew
swaps, and has sign-off's figures.

The fourth sign-off run is on the stage-balance retiming. Its placement row's cells
are the flow's count less the 4,993 tap cells, as in the third run's; its clock-tree
and global-route rows are the flow's counts with taps. Its global-route row is after
repair (-28.2 ps before). Its routed row has sign-off's figures after the ECO rerun at
abb5b39, whose only change was six clock buffers' SLVT twins; the first routed
database at 85de3eb had the same setup and hold.

The size-by-unit row is the flow's synthesis of the present RTL with a report per
module before flattening. Its flat netlist is the fourth sign-off run's.

The third stage-balance retiming's row is the placement of branch ``retime4`` at
53c7812, counted as the fourth run's placement row. Its record,
``2026-12-21-stage-retiming-3``, compares every stage at placement with main's.
Its clock-tree and global-route rows are ``make global-route THREADS=8`` from a
clean clone of the merge (4344e1c, whose flow and RTL are those of 347e434), with
the flow's counts with taps; the global-route row is after repair (-52.3 ps
before).

The fifth sign-off run is the first with the port groups, the register-file trim
and the chain reorder in the clock tree stage (``2026-12-21-tree-and-hold``). Its
placement is the fourth run's to the figure, since the RTL and the flow up to
placement are the same. Its clock-tree and global-route rows are the flow's counts
with taps, and its global-route row is after repair (-41.6 ps before). Its routed
row has sign-off's figures, from ``signoff run --record`` at 9070502 on the database
after the ECO's 19 SLVT swaps (+2.5 ps before them).

The sixth sign-off run is the first whole back end of the third retiming. Its
placement, clock-tree and global-route rows equal the retiming trial's, from the
same RTL, flow and thread count, and are counted the same way. Its routed row has
sign-off's figures, from ``signoff run --record`` at 3dbf156 on the database after
the ECO's 83 SLVT swaps for setup and 18 slower twins for hold (-14.9 ps setup and
-2.1 ps hold before them).

Run ``2026-12-21-early-views`` added early Liberty views written from the fifth run's
final database and has no row, since it changed no database.

Release 1.1 is one ``make signoff`` from a clean checkout of 2bde14e with an empty
build folder, followed by ``signoff run --release`` at eb2cbf6, which differs only
in the ``runs/signoff.csv`` that the run itself wrote. Every database it wrote
equals the eighth run's byte for byte, so it has only the routed row.

Release 1.0 is one ``make signoff`` from a clean checkout of 636d2e6 with an empty
build folder, followed by ``signoff run --release`` on its database. Every
database it wrote, from placement to the final one, equals the sixth run's byte
for byte, so it has only the routed row, with sign-off's figures.

Run ``2026-12-22-hold-margin`` rebuilt the routed database from an empty build
folder with the release's flow and ran an ECO for 8 ps of hold at FF on it twice
(``3520adb``, ``dc83b95``). Both stopped in the ECO's detailed route with
DRT-1231, so the run has no row: it made no database past the routed one, whose
ECO figures before any edit equal the sixth run's (-14.86 ps setup, -2.10 ps
hold).

The seventh sign-off run is the release's RTL and flow up to the routed database,
rebuilt from an empty build folder, with the ECO for 8 ps of hold at FF (254
slower twins and 22 hold buffers, routed in a session of their own). Its routed row
has sign-off's figures, from ``signoff run --record`` at beb93a6, after the ECO;
before it, setup and hold read as in the sixth run (-14.86 ps and -2.10 ps).

The eleventh run's clock-tree and global-route cells are counted in each stage's
database without taps, which may differ from how earlier rows were counted. Its
routed row is sign-off's, which failed on the port skew of one scan chain's last
flop.

The twelfth run's stage rows are counted as the eleventh's. Its routed row is
sign-off's, from ``make signoff`` at ``7329987`` on the database built at
``c64b957``.
