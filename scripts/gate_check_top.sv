// Clock gates of the top judged edge by edge, and release 1.2's top run in lockstep beside the bench's
package gate_top_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  `include "gate_top_lists.svh"

  localparam string DesignScope = "yachats_tr_tb.dut.";
  localparam string CheckerName = ".u_gate_edge";
  localparam int ReportLimit = 5;

  // release 1.2's gate latches, open or closed, by their path below the top
  logic reference_open[string];
  longint sclk_cycle = 0;
  int reported = 0;

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic string below(string text, string prefix);
    return text.substr(prefix.len(), text.len() - 1);
  endfunction

  function automatic void report(string text);
    reported++;
    if (reported <= ReportLimit) $error("%0.3f ns, sclk cycle %0d: %s", $realtime, sclk_cycle, text);
  endfunction
endpackage

// Latch of one of release 1.2's gates, open or closed, published by its path below the top
module gate_reference #(
  parameter string PATH = ""
) (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  always @(clk or enable or test_enable)
    if (clk === 1'b0) gate_top_pkg::reference_open[PATH] = enable | test_enable;
endmodule

// One clock gate. A gate of the top must pass an edge only while its latch is open, and where
// release 1.2 has a gate at the same place, only while that gate's latch is open too. The second
// rule is what catches a gate whose enable was lost or tied high, since the gate's own ports then
// agree with its edges. Gates inside the partitions are left to check-gate.
module gate_edge_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string scope = $sformatf("%m");
  string name = scope.substr(0, scope.len() - gate_top_pkg::CheckerName.len() - 1);
  string path = "";
  bit judged = 0;

  initial begin
    if (gate_top_pkg::starts_with(name, gate_top_pkg::DesignScope)) begin
      path = gate_top_pkg::below(name, gate_top_pkg::DesignScope);
      judged = 1;
      foreach (gate_top_pkg::Partitions[index])
        if (gate_top_pkg::starts_with(path, gate_top_pkg::Partitions[index])) judged = 0;
    end
  end

  // latch model, open while clk is low
  logic open_q = 1'bx;

  always @(clk or enable or test_enable) begin
    if (clk === 1'b0) open_q = enable | test_enable;
  end

  // edges
  longint passed = 0;
  longint stopped = 0;
  longint unknown = 0;
  int errors = 0;
  logic edge_open = 1'bx;
  bit edge_seen = 0;
  logic release_open;

  function automatic void error(string text);
    errors++;
    gate_top_pkg::report($sformatf("gate %s %s", path, text));
  endfunction

  always @(posedge clk) edge_open = open_q;

  always @(posedge gated_clk) begin
    if (judged) begin
      edge_seen = 1;
      if (open_q === 1'b1) passed++;
      else if (open_q === 1'b0) error("passed an edge with its latch closed");
      else unknown++;
      release_open = gate_top_pkg::reference_open.exists(path) ? gate_top_pkg::reference_open[path] : 1'bx;
      if (open_q !== 1'b0 && release_open === 1'b0)
        error("passed an edge that release 1.2's gate stops");
    end
  end

  always @(negedge clk) begin
    if (judged) begin
      if (edge_open === 1'b0 && !edge_seen) stopped++;
      if (edge_open === 1'b1 && !edge_seen) error("stopped an edge with its latch open");
      if ($isunknown(edge_open) && !edge_seen) unknown++;
      edge_seen = 0;
    end
  end

  final if (judged) $display("GATE_EDGES %s passed %0d stopped %0d unknown %0d errors %0d", path, passed, stopped,
                             unknown, errors);
endmodule

// Release 1.2's top, with every module renamed, takes the bench's inputs from the design's ports.
// Each of its registers and outputs must equal the design's at every rising edge of sclk, dclk
// and rclk, and of tclk in scan mode. They are read before the edge's updates, so each compare
// sees the state that the cycle ends with.
`define GATE_TOP_DUT yachats_tr_tb.dut

`define GATE_TOP_REFERENCE(index, name) \
  gate_reference #(.PATH(`"name`")) u_reference_``index ( \
    .clk(shadow.name.clk), \
    .enable(shadow.name.enable), \
    .test_enable(shadow.name.test_enable) \
  );

`define GATE_TOP_COMPARE(name) \
  if (`GATE_TOP_DUT.name !== shadow.name) \
    mismatch(`"name`", $sformatf("%h", `GATE_TOP_DUT.name), $sformatf("%h", shadow.name));

// Release 2.1 sends a detected output of reliability 0 as reliability 1, where release 1.2 sends 0.
// A register of soft codes may therefore differ from release 1.2 in bit 0 of a 6-bit field whose
// bits 4:1 are 0 in both, with 1 in the design and 0 in release 1.2, and in nothing else.
`define GATE_TOP_COMPARE_SOFT(name, fields) \
  if (`GATE_TOP_DUT.name !== shadow.name) begin \
    if (soft_code_step(`GATE_TOP_DUT.name, shadow.name, fields)) \
      narrowed[`"name`"]++; \
    else \
      mismatch(`"name`", $sformatf("%h", `GATE_TOP_DUT.name), $sformatf("%h", shadow.name)); \
  end

// Registers that launch from sclk into dclk take the sclk reset on an edge, where release 1.2
// clears them at once, and prior_ready falls with the sclk reset, so the word that release 1.2
// still takes at the next dclk edge is not taken. A register that the repair reaches may therefore
// differ from release 1.2 by its rule, and in nothing else:
//   sync   while the synchronized sclk reset is asserted, up to the first sclk edge after it
//   ready  while that reset is asserted, with 0 in the design
//   held   from the assertion until the design takes a prior word after the release
// A soft-code register that the repair reaches is otherwise compared as above.
`define GATE_TOP_COMPARE_RESET(name, rule, fields) \
  if (`GATE_TOP_DUT.name !== shadow.name) begin \
    if (reset_step(`"name`", rule, `GATE_TOP_DUT.name === '0)) \
      reset_narrowed[`"name`"]++; \
    else if (fields > 0 && soft_code_step(`GATE_TOP_DUT.name, shadow.name, fields)) \
      narrowed[`"name`"]++; \
    else \
      mismatch(`"name`", $sformatf("%h", `GATE_TOP_DUT.name), $sformatf("%h", shadow.name)); \
  end

`define GATE_TOP_RESET_RULE(name, rule) \
  reset_narrowed[`"name`"] = 0; \
  if (rule == "held") held_names.push_back(`"name`");

`define GATE_TOP_SOFT_WIDTH(name, fields) \
  narrowed[`"name`"] = 0; \
  if ($bits(`GATE_TOP_DUT.name) != 6 * fields || $bits(shadow.name) != 6 * fields || 6 * fields > SoftWidth) \
    mismatch(`"name`", $sformatf("%0d bits", $bits(`GATE_TOP_DUT.name)), \
             $sformatf("%0d bits, %0d soft-code fields listed", $bits(shadow.name), fields));

module gate_top_lockstep;
  timeunit 1ns;
  timeprecision 1ps;

  `include "gate_top_shadow.svh"

  longint sclk_cycles = 0;
  longint dclk_cycles = 0;
  longint rclk_cycles = 0;
  longint tclk_cycles = 0;
  longint mismatches = 0;
  longint narrowed[string];
  longint reset_narrowed[string];

  function automatic void mismatch(string name, string design_value, string release_value);
    mismatches++;
    gate_top_pkg::report($sformatf("%s is %s, release 1.2 has %s", name, design_value, release_value));
  endfunction

  // True when two unequal soft-code registers differ only as release 2.1 allows. Any unknown bit in
  // a differing place is a mismatch.
  localparam int SoftWidth = 48;

  function automatic bit soft_code_step(logic [SoftWidth-1:0] design_code,
                                         logic [SoftWidth-1:0] release_code, int fields);
    logic [5:0] ours;
    logic [5:0] theirs;
    if ((design_code >> (6 * fields)) !== (release_code >> (6 * fields))) return 0;
    for (int field = 0; field < fields; field++) begin
      ours = design_code[6 * field +: 6];
      theirs = release_code[6 * field +: 6];
      if (ours[5:1] !== theirs[5:1]) return 0;
      if (ours[0] !== theirs[0] && !(ours[4:1] === 4'd0 && ours[0] === 1'b1 && theirs[0] === 1'b0)) return 0;
    end
    return 1;
  endfunction

  initial begin
    `include "gate_top_soft_widths.svh"
    `include "gate_top_reset_rules.svh"
  end

  // the design's synchronized sclk reset: asserted with no sclk edge since, and registers held apart
  bit reset_edge_pending = 0;
  string held_names[$];
  bit held_apart[string];

  always @(negedge `GATE_TOP_DUT.srst_sync_n) begin
    reset_edge_pending = 1;
    foreach (held_names[index]) held_apart[held_names[index]] = 1;
  end

  function automatic bit reset_step(string name, string rule, bit design_zero);
    bit reset_low;
    reset_low = `GATE_TOP_DUT.srst_sync_n === 1'b0;
    case (rule)
      "sync": return reset_low && reset_edge_pending;
      "ready": return reset_low && design_zero;
      "held": return held_apart.exists(name);
      default: return 0;
    endcase
  endfunction

  // dclk rises with sclk, so a time step is compared once
  realtime compared_at = -1.0;

  function automatic void compare();
    if ($realtime == compared_at) return;
    compared_at = $realtime;
    if (`GATE_TOP_DUT.u_handoff.prior_held_valid === 1'b1 && `GATE_TOP_DUT.srst_sync_n === 1'b1) held_apart.delete();
    `include "gate_top_compare.svh"
  endfunction

  always @(posedge `GATE_TOP_DUT.sclk) begin
    sclk_cycles++;
    gate_top_pkg::sclk_cycle = sclk_cycles;
    compare();
    reset_edge_pending = 0;
  end

  always @(posedge `GATE_TOP_DUT.dclk) begin
    dclk_cycles++;
    compare();
  end

  always @(posedge `GATE_TOP_DUT.rclk) begin
    rclk_cycles++;
    compare();
  end

  always @(posedge `GATE_TOP_DUT.tclk) begin
    if (`GATE_TOP_DUT.scan_mode === 1'b1) begin
      tclk_cycles++;
      compare();
    end
  end

  longint narrowed_total;
  longint reset_total;

  final begin
    narrowed_total = 0;
    reset_total = 0;
    foreach (narrowed[name]) begin
      narrowed_total += narrowed[name];
      $display("NARROWED %s %0d", name, narrowed[name]);
    end
    foreach (reset_narrowed[name]) begin
      reset_total += reset_narrowed[name];
      $display("RESET_NARROWED %s %0d", name, reset_narrowed[name]);
    end
    $display("LOCKSTEP registers %0d outputs %0d gates %0d sclk %0d dclk %0d rclk %0d tclk %0d mismatches %0d soft %0d narrowed %0d reset %0d reset_narrowed %0d",
             gate_top_pkg::Registers, gate_top_pkg::Outputs, gate_top_pkg::Gates, sclk_cycles, dclk_cycles,
             rclk_cycles, tclk_cycles, mismatches, gate_top_pkg::SoftCodes, narrowed_total,
             gate_top_pkg::ResetRules, reset_total);
  end
endmodule

bind yachats_tr_tb gate_top_lockstep u_gate_top ();
bind clock_gate gate_edge_check u_gate_edge (.*);
