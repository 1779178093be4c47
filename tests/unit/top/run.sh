#!/bin/bash
# Builds and runs the unit benches of the top-level units under Verilator.
set -u
cd "$(dirname "$0")/../../.."
build=${OUT_DIR:-build/top/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="+define+FUNCTIONAL $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
bench=tests/unit/top
mkdir -p $build

declare -A files
files[tb_in_fifo]="$bench/cell_models.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tcm_in_fifo.sv"
files[tb_spi_regs]="$bench/cell_models.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tcm_spi.sv rtl/tcm_regs.sv"
files[tb_link_rx]="$bench/cell_models.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tcm_in_fifo.sv rtl/tcm_link_rx.sv"
files[tb_splitter]="rtl/tcm_splitter.sv"
files[tb_link_tx]="$bench/cell_models.sv rtl/sync_2ff.sv rtl/tcm_link_tx.sv"
files[tb_reorder]="$sram $bench/cell_models.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux_glitchfree.sv rtl/sram_dp_256x32.sv rtl/tcm_reorder.sv rtl/tcm_link_tx.sv"

passed=0
failed=0
for top in tb_in_fifo tb_link_rx tb_spi_regs tb_splitter tb_link_tx tb_reorder; do
  log=$build/$top.log
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
       --Mdir $build/obj_$top --top-module $top ${files[$top]} $bench/$top.sv > $build/$top.build.log 2>&1 \
     && timeout 300 $build/obj_$top/V$top > $log 2>&1 \
     && tail -n 20 $log | grep -q "^BENCH PASS" \
     && ! grep -q -E "BENCH FAIL|ERROR" $log; then
    echo "PASS $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
