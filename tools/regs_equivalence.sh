#!/usr/bin/env bash
set -euo pipefail

work=${WORK_DIR:-build/regs_equivalence}
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through links and inputs in its working folder, so the inputs lie
# one folder below a real path.
rm -rf "$work"
mkdir -p "$work/in" "$work/candidate"
work=$(realpath "$work")
cp rtl/asrc_clock_gate.sv rtl/asrc_regs.sv rtl/asrc_cfg_slice.sv "$work/"

# The slice named as argument replaces the RTL's in the bit-level design alone, so that a bad
# slice differs from the reference.
slice=${1:-rtl/asrc_cfg_slice.sv}
cp rtl/asrc_clock_gate.sv rtl/asrc_regs.sv "$work/candidate/"
cp "$slice" "$work/candidate/asrc_cfg_slice.sv"
reference="$work/asrc_clock_gate.sv $work/asrc_regs.sv $work/asrc_cfg_slice.sv"
candidate="$work/candidate/asrc_clock_gate.sv $work/candidate/asrc_regs.sv $work/candidate/asrc_cfg_slice.sv"

# REFERENCE
gatesyn ref --top asrc_regs --lib "$library" -o "$work/in/current.v" --findings "$work/current_findings.txt" \
  $reference > "$work/ref_current.log" 2>&1 || { tail -n 20 "$work/ref_current.log"; exit 1; }

# BIT-LEVEL DESIGN
# Registers are kept as written, so the twin coefficient registers of the four slices stay apart.
gatesyn -e "read_liberty $library" \
  "set_register_policy keep" \
  "set_keep_registers" \
  "read_rtl -top asrc_regs $candidate" \
  "synthesize -dump blast=$work/in/current.gates.v -stop_after blast" > "$work/blast.log" 2>&1 \
  || { tail -n 20 "$work/blast.log"; exit 1; }

# JOB
# Registers are paired by name, so the job proves every next state and output equal for equal
# register states. No mode is named, which makes the claim strict from the first frame.
#
# A second job compared the register file with release 1.0's (commit f6d4262) in the same
# way, which held up to release 1.4. It was dropped in release 1.5, because the slices'
# core-side copies now load on a registered write commit and after a reset instead of on
# every core edge. Between a write and its load their registers hold other values than
# release 1.0's, and no pairing of registers can hold, although the outputs are unchanged.
# make proof-release-regs (formal/release_top.mk) now proves every output of the register
# file equal to release 1.4's in every cycle from reset.
printf '%s\n' \
  "input_paths:" \
  "  - ['in/current.v', 'in/current.v.boxes']" \
  "  - ['in/current.gates.v', 'in/current.v.boxes']" \
  "verilog_design1_top: 'asrc_regs'" \
  "verilog_design2_top: 'asrc_regs'" \
  "liberty_files: ['$library']" \
  "registers: paired" \
  "coarse_cells: true" \
  "fine_cells: both" \
  "golden_x: free" \
  "clock: ['axi_clk', 'core_clk']" \
  "control_rule: ${CONTROL_RULE:-off}" \
  "threads: 4" \
  "budget_wall_s: 600" \
  "report_json: current.json" > "$work/current.yaml"
# The AXI clock is the core clock divided by two and every transfer between them is timed,
# so the glitch rule takes the pair as one timed group.
if [ "${CONTROL_RULE:-off}" = on ]; then
  echo "clock_groups: ['axi_clk core_clk']" >> "$work/current.yaml"
fi

# CHECK
cd "$work"
status=0
eqcheck --config current.yaml > current.log 2>&1 || status=$?
echo "current: $(grep -m 1 'Verdict:' current.log | sed 's/.*Verdict: //')"
if [ $status -ne 0 ]; then
  grep -E 'Found difference for PO|points that differ|suspect:' current.log | head -n 4 | sed 's/.*\[eqcheck\] /  /' || true
fi
exit $status
