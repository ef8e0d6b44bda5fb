#!/usr/bin/env python3
"""Figures of the integration notes, read from the committed hand-off views."""
import re
import sys
from pathlib import Path

views = Path(sys.argv[1] if len(sys.argv) > 1 else "views")
design = "arklow_mdet"
groups = [
    ("s_axis_est_", "s_axis_est_*"), ("s_axis_rx_", "s_axis_rx_*"), ("m_axis_eq_", "m_axis_eq_*"),
    ("ring_in_", "ring_in_*"), ("ring_out_", "ring_out_*"), ("scan_in", "scan_in"),
    ("scan_out", "scan_out"), ("scan_en", "scan_en"), ("rst_n", "rst_n"),
    ("ring_rst_n", "ring_rst_n"), ("core_clk", "core_clk"), ("ring_clk", "ring_clk"),
    ("VDD", "VDD"), ("VSS", "VSS"),
]


def group_of(port):
    for prefix, name in sorted(groups, key=lambda item: -len(item[0])):
        if port.startswith(prefix):
            return name
    raise SystemExit(f"view figures: port {port} in no group")


# Pins by group from the abstract
lef = (views / f"{design}.lef").read_text()
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n?)+)", body):
        for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
            pins.setdefault(group_of(name), []).append((layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
if not pins:
    raise SystemExit("view figures: no pins in the abstract")
die = re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups()
print(f"abstract: {die[0]} x {die[1]} um")
for name, shapes in pins.items():
    layers = sorted({layer for layer, _, _ in shapes})
    xs = [x for _, x, _ in shapes]
    ys = [y for _, _, y in shapes]
    print(f"  {name:14s} {len(shapes):4d} pins on {','.join(layers)}  x {min(xs):.1f} to {max(xs):.1f}  y {min(ys):.1f} to {max(ys):.1f}")

# Port delays of each SDC view, in ps, max and min by group
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        path = views / f"{design}_{mode}_{corner}.sdc"
        delays = {}
        for kind, value, clock, bound, port in re.findall(
                r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]",
                path.read_text()):
            delays.setdefault((group_of(port), kind, clock, bound), set()).add(float(value))
        if not delays:
            raise SystemExit(f"view figures: no port delay in {path}")
        print(f"{mode} {corner} port delays (ps)")
        for (name, kind, clock, bound), values in sorted(delays.items()):
            print(f"  {name:14s} {kind:6s} {clock:8s} {bound}  {min(values):9.1f} to {max(values):9.1f}")

# Clock insertion and clock pin capacitance of each Liberty view
for corner in ("SS", "FF"):
    for suffix in ("", "_early"):
        path = views / f"{design}_{corner}{suffix}.lib"
        text = path.read_text()
        for clock in ("core_clk", "ring_clk"):
            body = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.S)
            if body is None:
                raise SystemExit(f"view figures: no pin {clock} in {path}")
            body = body.group(1)
            capacitance = float(re.search(r"capacitance : (\S+);", body).group(1))
            tree = {}
            for kind, rise, fall in re.findall(
                    r'timing_type : (min|max)_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("(\S+)"\);.*?cell_fall\(scalar\) \{\s*values\("(\S+)"\);',
                    body, re.S):
                tree[kind] = (float(rise), float(fall))
            if set(tree) != {"min", "max"}:
                raise SystemExit(f"view figures: no clock tree paths at {clock} in {path}")
            print(f"{path.name} {clock}: {capacitance:.2f} fF, insertion rise {tree['min'][0]:.1f} to {tree['max'][0]:.1f} ps, "
                  f"fall {tree['min'][1]:.1f} to {tree['max'][1]:.1f} ps")
