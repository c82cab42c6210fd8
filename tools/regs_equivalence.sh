#!/usr/bin/env bash
set -euo pipefail

release=f6d4262
slice=${1:-rtl/asrc_cfg_slice.sv}
work=${WORK_DIR:-build/regs_equivalence}
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through links and inputs in its working folder, so the inputs
# lie one folder below a real path.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
git show $release:rtl/asrc_regs.sv > "$work/release_regs.sv"
cp rtl/asrc_clock_gate.sv rtl/asrc_regs.sv "$slice" "$work/"
current="$work/asrc_clock_gate.sv $work/asrc_regs.sv $work/$(basename "$slice")"

# REFERENCES
gatesyn ref --top asrc_regs -o "$work/in/release.v" --findings "$work/release_findings.txt" \
  "$work/release_regs.sv" > "$work/ref_release.log" 2>&1 || { tail -n 20 "$work/ref_release.log"; exit 1; }
gatesyn ref --top asrc_regs --lib "$library" -o "$work/in/current.v" --findings "$work/current_findings.txt" \
  $current > "$work/ref_current.log" 2>&1 || { tail -n 20 "$work/ref_current.log"; exit 1; }

# BIT-LEVEL DESIGN
# Registers are kept as written, so the twin coefficient registers of the four slices stay apart.
gatesyn -e "read_liberty $library" \
  "set_register_policy keep" \
  "set_keep_registers" \
  "read_rtl -top asrc_regs $current" \
  "synthesize -dump blast=$work/in/current.gates.v -stop_after blast" > "$work/blast.log" 2>&1 \
  || { tail -n 20 "$work/blast.log"; exit 1; }

# REGISTER NAMES OF THE RELEASE
# A slice register g_port[p].u_slice.name takes the name of its array element in the release.
# Registers that drive an output array are named by their bit in the flattened port, where port 0
# holds the highest bits. The release has no scan_en, which only the clock gates' test pins
# read, so the input is tied low as in functional mode.
perl -pe '
  s{^(module asrc_regs\(.*?)\bscan_en, }{$1};
  s{^  input scan_en;}{  wire scan_en = 1\x27b0;};
  BEGIN {
    %width = (cfg_enable => 1, cfg_rate_inc => 32, cfg_n => 20, cfg_latency => 24, cfg_select => 32,
              cfg_gain => 128, coef_write => 1, coef_read => 1, coef_addr => 10, coef_wdata => 32);
  }
  s{\\g_port\[(\d)\]\.u_slice\.(\w+)((?:\[\d+\])*)(\$_\w+\s)}{
    my ($port, $name, $index, $cell) = ($1, $2, $3, $4);
    my @indexes = $index =~ /\[(\d+)\]/g;
    my $bit = @indexes ? $indexes[-1] : 0;
    exists $width{$name}
      ? "\\$name\[" . ($width{$name} * (3 - $port) + $bit) . "]$cell"
      : "\\$name\[$port]$index$cell";
  }e' "$work/in/current.gates.v" > "$work/in/current_renamed.gates.v"
grep -q "^  wire scan_en = 1'b0;" "$work/in/current_renamed.gates.v"

# JOBS
# Registers are paired by name, so each job proves every next state and output equal for equal
# register states. No mode is named, which makes the claim strict from the first frame.
write_job() {
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/$2.v', 'in/$2.v.boxes']" \
    "  - ['in/$3', 'in/$2.v.boxes']" \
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
    "report_json: $1.json" > "$work/$1.yaml"
  # The AXI clock is the core clock divided by two and every transfer between them is timed,
  # so the glitch rule takes the pair as one timed group.
  if [ "${CONTROL_RULE:-off}" = on ]; then
    echo "clock_groups: ['axi_clk core_clk']" >> "$work/$1.yaml"
  fi
}
write_job current current current.gates.v
write_job release release current_renamed.gates.v

# CHECKS
cd "$work"
status=0
for job in current release; do
  result=0
  eqcheck --config $job.yaml > $job.log 2>&1 || result=$?
  echo "$job: $(grep -m 1 'Verdict:' $job.log | sed 's/.*Verdict: //')"
  if [ $result -ne 0 ]; then
    grep -E 'Found difference for PO|points that differ|suspect:' $job.log | head -n 4 | sed 's/.*\[eqcheck\] /  /' || true
    status=$result
  fi
done
exit $status
