Lane status ECO, proof on the deskew that the lane clear wins over a header load, with its broken case

diff --git a/tests/cases/deskew_header_first.py b/tests/cases/deskew_header_first.py
new file mode 100644
index 0000000..4f827c9
--- /dev/null
+++ b/tests/cases/deskew_header_first.py
@@ -0,0 +1,33 @@
+"""Write a copy of the deskew whose header load wins over the lane clear, a bad input for the lane clear proof."""
+
+import sys
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parents[2]
+CLEAR_FIRST = """        if (lane_clear[lane]) begin
+          crc_errors_q[lane] <= '0;
+          overflows_q[lane] <= '0;
+          lock_losses_q[lane] <= '0;
+        end else if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
+          crc_errors_q[lane] <= header_crc_errors[lane];
+          overflows_q[lane] <= header_overflows[lane];
+          lock_losses_q[lane] <= header_lock_losses[lane];
+        end"""
+HEADER_FIRST = """        if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
+          crc_errors_q[lane] <= header_crc_errors[lane];
+          overflows_q[lane] <= header_overflows[lane];
+          lock_losses_q[lane] <= header_lock_losses[lane];
+        end else if (lane_clear[lane]) begin
+          crc_errors_q[lane] <= '0;
+          overflows_q[lane] <= '0;
+          lock_losses_q[lane] <= '0;
+        end"""
+
+# Swap the two branches, and stop if the RTL no longer has them in this order
+text = (ROOT / "rtl/deskew.sv").read_text()
+if text.count(CLEAR_FIRST) != 1:
+    sys.exit("case: FAIL rtl/deskew.sv no longer puts the lane clear ahead of the header load as this case expects")
+output = Path(sys.argv[1])
+output.parent.mkdir(parents=True, exist_ok=True)
+output.write_text(text.replace(CLEAR_FIRST, HEADER_FIRST))
+print(f"case: wrote {output}")
diff --git a/tests/lane_clear/lane_clear_props.sv b/tests/lane_clear/lane_clear_props.sv
new file mode 100644
index 0000000..b5d3d5d
--- /dev/null
+++ b/tests/lane_clear/lane_clear_props.sv
@@ -0,0 +1,82 @@
+// Lane clear properties
+
+module lane_clear_props (
+  input logic             clk,
+  input logic             rst_n,
+  input logic [3:0]       lane_clear,
+  input logic [3:0][63:0] read_data,
+  input logic [3:0][15:0] crc_errors,
+  input logic [3:0][15:0] overflows,
+  input logic [3:0][15:0] lock_losses,
+  input logic [3:0]       header_load
+);
+
+  logic       past_valid = 1'b0;
+  logic       settled = 1'b0;
+  logic [3:0] past_clear = 4'b0000;
+  logic [3:0] past_held = 4'b0000;
+  logic [3:0] past_copy_zero;
+  logic [3:0] copy_zero;
+  logic [3:0] header_counts;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      copy_zero[lane] = (crc_errors[lane] == 16'd0) && (overflows[lane] == 16'd0) && (lock_losses[lane] == 16'd0);
+      header_counts[lane] = (read_data[lane][63:16] != 48'd0);
+    end
+  end
+
+  // Keep the last cycle's clear and copy. The covers wait for settled, so that every copy they read
+  // has been through the reset of the first cycle.
+  always_ff @(posedge clk) begin
+    past_valid <= 1'b1;
+    settled <= past_valid;
+    past_clear <= lane_clear;
+    past_held <= lane_clear & past_clear;
+    past_copy_zero <= copy_zero;
+  end
+
+  // Start in reset, as at power-up
+  always_comb begin
+    if (!past_valid) begin
+      assume (!rst_n);
+    end
+  end
+
+  always_comb begin
+    if (past_valid) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        // Clear the copy at the edge after the clear, whatever the header path did in that cycle
+        if (past_clear[lane]) begin
+          assert (copy_zero[lane]);
+        end
+
+        // Keep the copy at 0 while the clear is held
+        if (past_held[lane]) begin
+          assert (past_copy_zero[lane] && copy_zero[lane]);
+        end
+
+        // Reach a clear in the cycle of a header load that carries nonzero counts
+        cover (settled && lane_clear[lane] && header_load[lane] && header_counts[lane]);
+
+        // Reach a clear held for a second cycle that began on a nonzero copy
+        cover (settled && past_clear[lane] && lane_clear[lane] && !past_copy_zero[lane]);
+      end
+    end
+  end
+
+endmodule
+
+// Every signal but header_load is a deskew port. header_load is read inside the deskew from
+// deskew.state_q, deskew.round_q and deskew.lost, the terms under which a lane's copy takes the
+// counts in read_data, and only the covers use it.
+bind deskew lane_clear_props u_lane_clear_props (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .lane_clear  (lane_clear),
+  .read_data   (read_data),
+  .crc_errors  (crc_errors),
+  .overflows   (overflows),
+  .lock_losses (lock_losses),
+  .header_load ((state_q == HEADER_DATA) ? (round_q & ~lost) : 4'b0000)
+);
diff --git a/tests/lane_clear/run_lane_clear.py b/tests/lane_clear/run_lane_clear.py
new file mode 100644
index 0000000..f8162c6
--- /dev/null
+++ b/tests/lane_clear/run_lane_clear.py
@@ -0,0 +1,51 @@
+"""Lichen lane clear proof."""
+
+import argparse
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
+from sby_job import run_job  # noqa: E402
+
+ROOT = Path(__file__).resolve().parents[2]
+PROPERTIES = ROOT / "tests/lane_clear/lane_clear_props.sv"
+TIMEOUT = 600
+
+parser = argparse.ArgumentParser(description="Prove the priority of the lane clear over a header load in the deskew with SymbiYosys")
+parser.add_argument("--deskew", default=str(ROOT / "rtl/deskew.sv"), help="deskew source to prove")
+parser.add_argument("--out", default="build/checks/lane_clear", help="work folder")
+args = parser.parse_args()
+
+deskew = Path(args.deskew).resolve()
+if not deskew.exists():
+    sys.exit(f"lane-clear: FAIL no deskew source at {deskew}")
+if deskew != ROOT / "rtl/deskew.sv":
+    print(f"lane-clear: using {args.deskew} in place of rtl/deskew.sv")
+
+# Write the job: a k-induction proof of the assertions and a search for every cover
+folder = ROOT / args.out
+folder.mkdir(parents=True, exist_ok=True)
+job = folder / "lane_clear.sby"
+job.write_text(f"""[tasks]
+proof
+cover
+
+[options]
+proof: mode prove
+proof: depth 8
+cover: mode cover
+cover: depth 8
+timeout {TIMEOUT // 2}
+
+[engines]
+smtbmc yices
+
+[script]
+read_slang --top deskew {deskew} {PROPERTIES}
+prep -top deskew
+""")
+
+if not run_job("lane-clear", job, PROPERTIES, TIMEOUT):
+    sys.exit(1)
+print("lane-clear: PASS on every lane the copy is 0 after each cycle of its clear, a header load in that cycle included, "
+      "and the clear meets a header load with nonzero counts")
