#!/bin/sh
# Builds the top-level testbench with Verilator and runs its tests into build/tb/
# Usage: [LANES=4] tb/run.sh [TEST ...]   (default: every test, two lanes)

cd "$(dirname "$0")/.." || exit 2
out=${TB_OUT:-build/tb}
period_ns=0.941
tests=${*:-"workload edges numerics framing core_reset_est core_reset_gj ring_reset registers start_mid_rb enable_clear reset_answer"}
lanes=${LANES:-2}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Other lane counts
# The bench instantiates the block with its defaults, as sign-off builds it. For
# another lane count a copy of the bench with the parameter on its instance is built
# instead, and the model's cases for that count go into the build folder, where the
# bench then runs, since it reads tests/cases from where it starts.
bench=tb/arklow_mdet_tb.sv
run_dir=$PWD
if [ "$lanes" != 2 ]; then
  run_dir="$out/lanes$lanes"
  bench="$out/arklow_mdet_tb_lanes$lanes.sv"
  sed "s/^  arklow_mdet dut (/  arklow_mdet #(.LANES($lanes)) dut (/" tb/arklow_mdet_tb.sv > "$bench"
  grep -q "arklow_mdet #(.LANES($lanes)) dut (" "$bench" \
    || { echo "no block instance found in tb/arklow_mdet_tb.sv"; exit 1; }
  python3 model/gen_cases.py --lanes "$lanes" --directory "$run_dir/tests/cases" > "$out/cases.log" 2>&1 \
    || { echo "case generation failed; see $out/cases.log"; exit 1; }
fi

# The kit's clock gate has no model Verilator can read, so we give it a latch model here
cat > "$out/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --top-module arklow_mdet_tb --Mdir "$out/obj" -o bench \
    rtl/*.v rtl/models/*.v "$out/ICGx1_ASAP7_75t_R.v" \
    tb/case_player.sv tb/ring_master.sv "$bench" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed; see $out/build.log"
  exit 1
fi

# Run, one log a test; a run passes when its last line is BENCH PASS
failed=0
for test in $tests; do
  log="$out/$test.log"
  (cd "$run_dir" && "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns") > "$log" 2>&1
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/, \1 s/p' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $test$seconds"
  else
    echo "FAIL $test$seconds: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    failed=1
  fi
  grep '^FIGURE ' "$log"
done
exit $failed
