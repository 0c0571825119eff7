--- tb/unit/run_store.sh
+++ tb/unit/run_store.sh
@@ -3,10 +3,10 @@
 set -eu
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
-work="$root/build/store/bench"
+work="${UNIT_WORK:-$root/build/store/bench}"
 sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
 cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
-cases="$root/tests/cases/unit"
+cases="${UNIT_CASES:-$root/tests/cases/unit}"
 mkdir -p "$work"
 
 # four-state simulator command
