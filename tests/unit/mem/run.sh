#!/usr/bin/env bash
# Build and run the memory, clock and reset unit bench in Verilator; lint the RTL it covers.
# Usage: tests/unit/mem/run.sh [lint|TEST...]   (default: lint and every test)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/mem
out=${OUT_DIR:-$root/build/mem}
mkdir -p "$out"

: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

rtl=(sync_2ff reset_sync clock_gate clock_mux clock_mux_glitchfree sram_sp_256x48 sram_dp_256x32 tcm_rst tcm_mbist)
rtl_files=()
rtl_dir=${RTL_DIR:-$root/rtl}
for module in "${rtl[@]}"; do
  rtl_files+=("$rtl_dir/$module.sv")
done

# Cell models
# The kit's Verilog cells route every input through nets that only their specify blocks drive,
# which Verilator ignores, so its flops never load. The models come from the Liberty instead.
cells=$out/kit_cells.v
yosys -q -p "read_liberty -ignore_miss_func $liberty; select sg13g2_dfrbp_1 sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_and2_1; write_verilog -noattr -selected $cells"
models=("$cells" "$here/sg13g2_slgcp_1.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

cat > "$out/models.vlt" <<VLT
\`verilator_config
lint_off -file "$cells"
lint_off -file "$here/sg13g2_slgcp_1.v"
lint_off -file "$sram/*"
lint_off -rule MULTIDRIVEN -file "$sram/*"
VLT

lint() {
  local failed=0
  for module in "${rtl[@]}"; do
    if verilator --lint-only -Wall +define+FUNCTIONAL --top-module "$module" "$out/models.vlt" "${rtl_files[@]}" "${models[@]}" \
         > "$out/lint_$module.log" 2>&1; then
      echo "lint $module: clean"
    else
      echo "lint $module: FAILED ($out/lint_$module.log)"
      failed=1
    fi
  done
  return $failed
}

build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module tb_mem -Mdir "$out/obj" -o Vtb_mem "$out/models.vlt" \
    "${rtl_files[@]}" "${models[@]}" "$here/mem_scoreboard.sv" "$here/enable_check.sv" "$here/pulse_check.sv" "$here/tb_mem.sv" \
    > "$out/build.log" 2>&1 || { echo "build FAILED ($out/build.log)"; return 1; }
}

tests=(bist_pass bist_stuck link_stopped soft_reset chip_reset "bist_pass +link_half_ps=4550 +link_offset_ps=777"
       "bist_pass +link_half_ps=11500 +link_offset_ps=3333" "bist_pass +link_half_ps=1500 +link_offset_ps=501")
if [ $# -gt 0 ] && [ "$1" != lint ]; then
  tests=("$@")
fi

passed=0
failed=0
if [ $# -eq 0 ] || [ "$1" = lint ]; then
  if lint; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  [ "${1:-}" = lint ] && { echo "$passed passed, $failed failed"; [ $failed -eq 0 ]; exit; }
fi

build
for run in "${tests[@]}"; do
  name=$(echo "$run" | tr ' +=' '_' | tr -s '_')
  args=()
  for word in $run; do
    case $word in
      +*) args+=("$word") ;;
      *) args+=("+test=$word") ;;
    esac
  done
  if (cd "$root" && timeout 300 "$out/obj/Vtb_mem" "${args[@]}" +verilator+seed+7) > "$out/$name.log" 2>&1 \
     && grep -v '^- ' "$out/$name.log" | tail -n 1 | grep -q "^BENCH PASS"; then
    echo "$run: pass ($(grep -h '^FIGURE' "$out/$name.log" || true))"
    passed=$((passed + 1))
  else
    echo "$run: FAILED ($out/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
