#!/bin/sh
# Scan flush in Icarus. Usage: tests/scan/run.sh NETLIST CHAIN_LISTING [OUT_DIR]
cd "$(dirname "$0")/../.." || exit 2
netlist=${1:?netlist}
listing=${2:?chain listing}
out=${3:-build/scan_flush}
cells=${FLOW_HOME:?FLOW_HOME}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
if [ ! -s "$netlist" ] || [ ! -s "$listing" ]; then
  echo "SCAN-FLUSH FAIL: missing $netlist or $listing"
  exit 1
fi

# The kit ships RVT models only. LVT and SLVT cells have the same function, so the
# simulated copy of the netlist names their RVT twins.
sed -e 's/_ASAP7_75t_SL /_ASAP7_75t_R /; s/_ASAP7_75t_L /_ASAP7_75t_R /' "$netlist" > "$out/netlist.v"

# Chain lengths from the listing (chain position instance)
lengths=$(awk '!/^#/ { count[$1]++ } END { for (c = 0; c < 9; c++) printf " +length%d=%d", c, count[c] }' "$listing")
echo "lengths:$lengths"

# The kit's models have no delays, so in Icarus every clock edge ripples down the tree in
# zero time, one gate after another, and a flop on a deeper branch than the flop before
# it in its chain could take that flop's new output in the same edge, so that the chain
# lost a stage in simulation though its links and hold are sound. The flush is a test of the chains' links and order, and sign-off times their hold, so
# the simulated copy of the sequential models gives each scan flop's output 50 ps of
# clock-to-output delay, far more than any zero-time ripple and far less than the
# 5 ns shift period.
seq="$out/asap7sc7p5t_SEQ_RVT_TT_220101_delayed.v"
awk '/^module /{ sdfh = ($2 ~ /^SDFH/) } sdfh && /buf \(QN, int_fwire_IQN\);/ { sub(/buf \(QN/, "buf #0.05 (QN"); n++ } { print } END { if (n != 4) exit 1 }' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$seq" || {
  echo "SCAN-FLUSH FAIL: the four SDFH outputs were not found in the kit's sequential models"
  exit 1
}

if ! iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb \
    tests/scan/scan_flush_tb.v "$out/netlist.v" rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_128x64.v \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$seq" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | head -20
  echo "SCAN-FLUSH FAIL: build"
  exit 1
fi
# shellcheck disable=SC2086
vvp -n "$out/scan_flush.vvp" $lengths > "$out/run.log" 2>&1
tail -n 14 "$out/run.log"
grep -q '^SCAN-FLUSH PASS' "$out/run.log"
