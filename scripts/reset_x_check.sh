#!/bin/bash
# MCOR four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESET_X_OUT:-build/reset_x}
design=${MCOR_DESIGN:-design.json}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out"

# Collect the RTL in the order of the design description
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# With --broken, run a copy whose core reset never reaches the logic: the check must fail there
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  mkdir -p "$out/broken"
  cat > "$out/broken/mcor_reset_sync.sv" <<'VERILOG'
module mcor_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);
  assign rst_out_n = 1'b1;
endmodule
VERILOG
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "mcor_reset_sync.sv" ]; then
      files[$index]="$out/broken/mcor_reset_sync.sv"
    fi
  done
  echo "reset check on a copy whose core reset never reaches the logic"
fi

# Elaborate the RTL with the kit cells as black boxes.
# Icarus does not read every SystemVerilog construct of the RTL, so it gets Yosys's plain Verilog,
# whose multiplexers pass an unknown select on as unknown, the stricter reading for this check.
echo "elaborating with yosys"
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_slang ${files[*]} --top mcor
  hierarchy -top mcor
  proc
  opt_clean
  write_verilog -noattr $out/mcor_elaborated.v" > /dev/null || { tail -20 "$out/elaborate.log"; echo "RESET X CHECK FAIL: elaboration"; exit 1; }

# Declare the SRAM array before its first use, which Icarus requires, in run-time copies of the kit models
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"
  grep -q "^  reg \[DATA_WIDTH-1:0\] mem" "$out/$macro.v" || { echo "RESET X CHECK FAIL: $macro model not as expected"; exit 1; }
done

# Build with the kit models, four-state
echo "building with iverilog"
iverilog -g2012 -gno-assertions -DFUNCTIONAL -DUNIT_DELAY=#0 -s reset_x_check -o "$out/reset_x_check.vvp" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$out/mcor_elaborated.v" tb/reset_x_check.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "RESET X CHECK FAIL: build"; exit 1; }

echo "running"
timeout 600 vvp -n "$out/reset_x_check.vvp" > "$out/run.log" 2>&1 || true
grep -v "Reading\|Writing" "$out/run.log" | tail -12

if grep -q "^RESET X CHECK PASS" "$out/run.log"; then
  result=pass
else
  result=fail
fi

if [ $broken = 1 ]; then
  if [ $result = fail ]; then
    echo "broken copy failed the check, as it must"
    exit 0
  fi
  echo "RESET X CHECK FAIL: the broken copy passed"
  exit 1
fi
echo "reset check: $result"
[ $result = pass ]
