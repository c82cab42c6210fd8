// Counts of each clock gate's edges against the load condition of its register group.
package asrc_gate_edges_pkg;

  // One gate instance, filled by its probe and by the table row that names it
  class gate_record;
    string path;
    string row;                   // the table row that names the gate, or empty
    int    edges;                 // every gated edge; E leaves out those in a reset
    int    reset_edges;           // gated edges while the group is in reset
    int    loads;                 // R
    int    changes;               // C
    int    open_edges;            // edges in a cycle without the load condition
    int    missed_loads;          // load condition without an edge
    bit    edge_seen;             // a gated edge since the last falling clock edge
    bit    testing;               // test enable high at the last rising clock edge
    event  rising;
    event  falling;

    function new(string gate_path);
      path = gate_path;
      row = "";
    endfunction
  endclass

  gate_record gates [string];
  string      rows_without_gate [$];
  string      rows_twice [$];

  // Instance that holds the scope, from a path given by %m
  function automatic string parent(string scope);
    for (int k = scope.len() - 1; k > 0; k--)
      if (scope[k] == ".")
        return scope.substr(0, k - 1);
    return scope;
  endfunction

endpackage

// Bound into every asrc_clock_gate
module asrc_gate_probe (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  import asrc_gate_edges_pkg::*;

  gate_record record;

  initial begin
    record = new(parent($sformatf("%m")));
    gates[record.path] = record;
  end

  // A rise to X, before the enable is known, is no edge.
  always @(posedge gated_clk)
    if (gated_clk === 1'b1 && test_enable === 1'b0) begin
      record.edges++;
      record.edge_seen = 1;
    end

  // The row samples its condition at the rising edge, before any register of the design
  // has taken its new value, and looks for the gated edge at the falling edge.
  always @(posedge clk) begin
    record.testing = test_enable !== 1'b0;
    -> record.rising;
  end

  always @(negedge clk)
    if (record.row == "")
      record.edge_seen = 0;
    else
      -> record.falling;

endmodule

// One row of the gate table, bound into the module that holds the gate
module asrc_gate_row #(
  parameter string GATE  = "",    // gate instance below the module
  parameter string ROW   = "",    // table row, for messages
  parameter int    DELAY = 0,     // cycles from the load condition to the gated edge
  parameter int    WIDTH = 1
) (
  input logic             active,
  input logic             condition,
  input logic [WIDTH-1:0] registers
);

  import asrc_gate_edges_pkg::*;

  gate_record       record;
  string            path;
  logic [15:0]      recent;
  logic             load;
  logic             in_reset;
  logic [WIDTH-1:0] held;

  initial begin
    path = {parent($sformatf("%m")), ".", GATE};
    recent = '0;

    // Probes register at time 0
    #1;
    if (!gates.exists(path)) begin
      rows_without_gate.push_back($sformatf("%s (no gate %s)", ROW, path));
    end else if (gates[path].row != "") begin
      rows_twice.push_back($sformatf("%s and %s (both name %s)", gates[path].row, ROW, path));
    end else begin
      record = gates[path];
      record.row = ROW;
      forever begin
        @(record.rising);
        recent = {recent[14:0], condition === 1'b1};
        in_reset = active !== 1'b1;
        load = recent[DELAY] && !in_reset && !record.testing;
        if (load)
          record.loads++;
        held = registers;

        // A gate may stay open through its group's reset, which loads the reset values, so
        // edges in a reset count in neither E nor C.
        @(record.falling);
        if (record.edge_seen && in_reset)
          record.reset_edges++;
        if (record.edge_seen && !in_reset && registers !== held)
          record.changes++;
        if (record.edge_seen && !in_reset && !load)
          record.open_edges++;
        if (!record.edge_seen && load)
          record.missed_loads++;
        record.edge_seen = 0;
      end
    end
  end

endmodule

// Report at the end of the run, bound into the design's top
module asrc_gate_report;

  import asrc_gate_edges_pkg::*;

  string top_scope;

  initial
    top_scope = parent($sformatf("%m"));

  function automatic string below_design(string path);
    if (path.len() > top_scope.len() && path.substr(0, top_scope.len()) == {top_scope, "."})
      return path.substr(top_scope.len() + 1, path.len() - 1);
    return path;
  endfunction

  final begin
    int         failures;
    string      verdict;
    gate_record record;
    int         counted;
    failures = 0;
    foreach (gates[path]) begin
      record = gates[path];
      counted = record.edges - record.reset_edges;
      if (record.row == "")
        verdict = "FAIL no table row";
      else if (counted > record.loads)
        verdict = "FAIL E > R, enable held open";
      else if (counted < record.loads)
        verdict = "FAIL E < R, enable cut short";
      else if (record.open_edges > 0)
        verdict = "FAIL edges out of step with the load condition";
      else
        verdict = "PASS";
      if (verdict != "PASS")
        failures++;
      $display("GATE %s E %0d R %0d C %0d open %0d missed %0d reset %0d %s", below_design(path), counted,
               record.loads, record.changes, record.open_edges, record.missed_loads, record.reset_edges, verdict);
    end
    foreach (rows_without_gate[k]) begin
      $display("GATE ROW FAIL the row names no gate: %s", rows_without_gate[k]);
      failures++;
    end
    foreach (rows_twice[k]) begin
      $display("GATE ROW FAIL two rows name one gate: %s", rows_twice[k]);
      failures++;
    end
    $display("GATES %0d gates, %0d failures", gates.num(), failures);
  end

endmodule

bind asrc_clock_gate asrc_gate_probe u_edge_probe (
  .clk         (clk),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind asrc_top asrc_gate_report u_gate_report ();
