diff -ruN a/tb/revb_flag_check.sh b/tb/revb_flag_check.sh
--- /dev/null
+++ b/tb/revb_flag_check.sh
@@ -0,0 +1,59 @@
+#!/usr/bin/env bash
+# Revision B flag check on the patched copy of the sources, run from the repository root
+set -euo pipefail
+
+usage() {
+    echo "usage: $0 [--sources DIR] [--out DIR]   (defaults build/revb, build/revb_flag_check)" >&2
+    exit 2
+}
+
+die() {
+    echo "revb_flag_check: $*" >&2
+    exit 1
+}
+
+sources=build/revb
+out=build/revb_flag_check
+while [ $# -gt 0 ]; do
+    case "$1" in
+        --sources) [ $# -ge 2 ] || usage; sources=$2; shift 2 ;;
+        --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
+        *) usage ;;
+    esac
+done
+
+clock_gate=${CLOCK_GATE_MODEL:-tb/sdlclkp_model.v}
+jobs=${JOBS:-2}
+
+command -v verilator > /dev/null || die "verilator is not on PATH"
+for file in "$sources/tb/sahand_doc_tb.sv" "$sources/tb/revb_flag_check_tb.sv" "$sources/rtl/sahand_doc.sv" \
+        "$clock_gate"; do
+    [ -f "$file" ] || die "$file is missing"
+done
+
+mkdir -p "$out"
+verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
+    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -I"$sources/rtl" \
+    --top-module revb_flag_check_tb --Mdir "$out/obj" -o check \
+    "$clock_gate" "$sources"/tb/models/*.v "$sources"/rtl/*.sv \
+    "$sources/tb/sahand_doc_tb.sv" "$sources/tb/revb_flag_check_tb.sv" \
+    > "$out/build.log" 2>&1 || die "build failed, see $out/build.log"
+
+# The sweep must meet every deck's set; the other two cases only compare flags and reads
+failed=0
+for run in "revb_flag_contention +contention" revb_sticky revb_flag_resets; do
+    read -r name options <<< "$run"
+    [ -f "tests/cases/$name/header.hex" ] || die "tests/cases/$name is missing"
+    # shellcheck disable=SC2086
+    timeout 120 "$out/obj/check" +case="$name" $options +period_ns=12.35 > "$out/$name.log" 2>&1 || true
+    bench=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1 || true)
+    check=$(grep -E '^FLAG CHECK (PASS|FAIL)' "$out/$name.log" | tail -1 || true)
+    printf '%-22s %-11s %s\n' "$name" "${bench:-no verdict}" "${check:-no verdict}"
+    [ "$bench" = "BENCH PASS" ] && [ "$check" = "FLAG CHECK PASS" ] || failed=1
+done
+
+if [ "$failed" -ne 0 ]; then
+    echo "revb_flag_check: FAIL (logs in $out)" >&2
+    exit 1
+fi
+echo "revb_flag_check: PASS"
diff -ruN a/tb/revb_flag_check_tb.sv b/tb/revb_flag_check_tb.sv
--- /dev/null
+++ b/tb/revb_flag_check_tb.sv
@@ -0,0 +1,100 @@
+// Revision B flag check: the bench, with STATUS[19:16] judged against the core's history reads
+module revb_flag_check_tb;
+    timeunit 1ns;
+    timeprecision 1ps;
+
+    // A read must not see the flags change while it is in flight (about 20 ring clocks)
+    localparam int SETTLE_CLOCKS = 150;
+
+    sahand_doc_tb bench ();
+
+    // The rule is stated against the history read that loads a deck's word and the STATUS
+    // write strobe, so the check looks at those two points of the core and nothing else.
+    `define CHECK_HISTORY   bench.dut.u_repair.u_history
+    `define CHECK_REGISTERS bench.dut.u_reg_file
+
+    logic [3:0] predicted;
+    logic [3:0] sets;
+    logic [3:0] clears;
+    int         changed_clock;
+    int         meetings [4];
+    int         responses_seen;
+    int         judged;
+    int         skipped;
+    int         failures;
+    bit         contention;
+
+    initial begin
+        predicted = '0;
+        changed_clock = 0;
+        responses_seen = 0;
+        judged = 0;
+        skipped = 0;
+        failures = 0;
+        for (int deck = 0; deck < 4; deck++) meetings[deck] = 0;
+        contention = $test$plusargs("contention");
+    end
+
+    // Expected flags, sampled between the edges
+    always @(negedge bench.clk) begin
+        sets = '0;
+        if (`CHECK_HISTORY.read_done === 1'b1 && `CHECK_HISTORY.read_word === 8'hFF) begin
+            sets[`CHECK_HISTORY.read_done_deck] = 1'b1;
+        end
+        clears = `CHECK_REGISTERS.status_write === 1'b1 ? `CHECK_REGISTERS.hold_data[19:16] : 4'd0;
+        for (int deck = 0; deck < 4; deck++) begin
+            if (sets[deck] && clears[deck]) meetings[deck]++;
+        end
+        if (bench.rst_n !== 1'b1) begin
+            if (predicted != 0) changed_clock = bench.cycle;
+            predicted = '0;
+        end else if ((sets | clears) != 0) begin
+            predicted = (predicted & ~clears) | sets;
+            changed_clock = bench.cycle;
+        end
+    end
+
+    // STATUS reads as the ring master receives them
+    always @(negedge bench.ring_clk) begin
+        logic [31:0] value;
+
+        if (bench.ring_responses != responses_seen) begin
+            responses_seen = bench.ring_responses;
+            if (bench.ring_response[0][7:5] == 3'b010 && bench.ring_response[1] == 8'h0F) begin
+                value = {bench.ring_response[2], bench.ring_response[3], bench.ring_response[4],
+                         bench.ring_response[5]};
+                if (bench.cycle - changed_clock < SETTLE_CLOCKS) begin
+                    skipped++;
+                end else begin
+                    judged++;
+                    if (value[19:16] !== predicted || value[31:20] !== 12'd0) begin
+                        failures++;
+                        $display("FAIL at clock %0d: STATUS read %h, expected flags %b", bench.cycle,
+                                 value, predicted);
+                    end
+                end
+            end
+        end
+    end
+
+    final begin
+        $display("flag check: %0d STATUS reads judged, %0d beside a change not judged; clears in the clock of a set, decks 0 to 3: %0d %0d %0d %0d",
+                 judged, skipped, meetings[0], meetings[1], meetings[2], meetings[3]);
+        if (judged == 0) begin
+            failures++;
+            $display("FAIL: no STATUS read was judged");
+        end
+        for (int deck = 0; deck < 4; deck++) begin
+            if (contention && meetings[deck] == 0) begin
+                failures++;
+                $display("FAIL: no clear of flag %0d met its set in one clock", deck);
+            end
+        end
+        if (failures == 0) begin
+            $display("FLAG CHECK PASS");
+        end else begin
+            $display("FLAG CHECK FAIL");
+        end
+    end
+
+endmodule
diff -ruN a/tb/sahand_doc_tb.sv b/tb/sahand_doc_tb.sv
--- a/tb/sahand_doc_tb.sv
+++ b/tb/sahand_doc_tb.sv
@@ -1170,7 +1170,8 @@
             // that shares its time starts in that clock, not in the one after it
             if (kind != 7) wait_clock(event_time);
             case (kind)
-                1, 2: begin
+                // Kinds 9 and 10 write and read STATUS for the flag monitor, which judges them
+                1, 2, 9, 10: begin
                     access = 1'b1;
                 end
                 3: begin
@@ -1252,7 +1253,8 @@
             endcase
             if (access) begin
                 wait_ring_ready();
-                ring_access(kind == 1, address, kind == 1 ? data : 32'd0, kind == 2, kind == 2 ? data : 32'd0);
+                ring_access(kind inside {1, 9}, address, kind inside {1, 9} ? data : 32'd0, kind == 2,
+                            kind == 2 ? data : 32'd0);
             end
             if (reset_read || access) begin
                 read_after_reset();
