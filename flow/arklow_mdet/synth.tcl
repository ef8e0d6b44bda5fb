# Synthesis of arklow_mdet with Yosys, flat, for the ASAP7 SS corner
yosys -import
package require json

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/arklow_mdet/setup.tcl
source $flow_dir/lib/synthesis.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Sources
# The register files come from Liberty, so their simulation models are left out.
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set sources {}
foreach path [dict get $design files] {
    if {[file rootname [file tail $path]] ni $macro_cells} {
        lappend sources $path
    }
}

# Cell views
foreach lib $libs($slow_corner) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang --keep-hierarchy --top $design_name {*}$sources
hierarchy -check -top $design_name

# Assertions are for simulation and formal runs.
chformal -remove

# Held copies of the peak
# The Gram unit holds bits 18:15 of its peak eight times over (top_held), one copy
# for each half of each rounding unit's quotient, beside the peak itself (peak_held).
# The keep attribute on the copies' always blocks does not reach their flops through
# read_slang, so opt_merge merged equal copies: top_held[3], top_held[31:27] and
# peak_held[18] were missing from the netlist, and sign-off's rtl check found no
# partner for top_held[3]. A keep on the nine driving flop cells stops the merge,
# and the count fails synthesis if the RTL's registers change. Three bits also
# took the name of a wire that the lead decode assigns from them (lead[19],
# lead_low[19], lead_high[19]), which sorts first; a keep on the two registers'
# wires makes their names the ones that the flops take.
yosys proc
set held_copies {*/w:top_held */w:peak_held %u %ci1 t:$dff %i}
select -assert-count 9 {*}$held_copies
setattr -set keep 1 {*}$held_copies
setattr -set keep 1 */w:top_held */w:peak_held

# Sign copies of the array's entries
# Each entry's exponent sign has a copy for the row exponent compares. opt_merge
# folds equal flops together, and with a keep on the copies alone it removed the
# entries' own bit 43, so the entries' flops are kept as well.
set sign_copies {*/w:*sign_copy */w:gen_entry*.value %u %ci1 t:$dff %i}
select -assert-count 80 {*}$sign_copies
setattr -set keep 1 {*}$sign_copies

# Register arrays and tables
# Arrays and case tables are mapped to flops and logic ahead of synth, whose memory
# passes drop constant bit lanes, widen words and pull registers into table ports.
# Each of those renames flops away from the RTL, and sign-off's rtl check pairs
# registers with the RTL by name (592 registers failed it for that reason alone).
memory_map

# Sign copies of the filter product's scale terms
# The same holds for the scale terms and the copy of their signs, which only exist as
# flops once the array is mapped.
set term_flops {*/w:scale_sign */w:scale_term* %u %ci1 t:$dff %i}
select -assert-count 5 {*}$term_flops
setattr -set keep 1 {*}$term_flops

# Generic synthesis
# Yosys's own generic ABC pass is skipped, because it turns the prefix adders into
# ripple chains that the mapping below cannot recover. Each module is mapped on its
# own and the design is flattened after, because ABC given the flat design rebuilt
# the Kogge-Stone adders as chains too (gj_s2 at -165 ps unplaced, against +135 ps
# mapped by module). Every module has one instance, so constants and unused bits are
# pushed across the module boundaries first (-hieropt). Without that, constant rows
# of the carry-save trees were mapped to about 5,000 adder cells on one tie cell.
synth -top $design_name -noabc -hieropt
opt -hier -purge
yosys rename -wire {t:$_*DFF*}

# Flops
set dont_use [dont_use_args $dont_use_cells]
dfflibmap -liberty $synth_flop_lib {*}$dont_use
opt

# Logic, mapped for delay at the core period
set constraints $build_dir/abc.constr
write_abc_constraints $constraints BUFx2_ASAP7_75t_L 3.9
set liberty {}
foreach lib $synth_logic_libs {
    lappend liberty -liberty $lib
}
abc -D $core_period_ps -script $flow_dir/lib/abc_delay.script -constr $constraints {*}$liberty {*}$dont_use
flatten
setundef -zero
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
set stat_liberty {}
foreach lib $libs($slow_corner) {
    lappend stat_liberty -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_liberty
# Every bit of the held copies keeps a flop of its own name (32 and 19).
select -assert-count 32 {c:u_gram.top_held?*?$_DFF_P_}
select -assert-count 19 {c:u_gram.peak_held?*?$_DFF_P_}
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
