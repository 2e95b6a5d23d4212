// Testbench checks behind the hold exceptions of the indirect access words
// (block specification, section "Crossing hold exceptions"). The functional
// constraints take the hold check off two register groups that cross between
// clk and aclk. That is sound only if no capture register loads its source at
// an edge where the source changes, because the two clocks share their rising
// edges. These checkers are bound into regs_bridge and regs by every unit test
// that holds both, and a unit test that makes accesses also requires that
// loads were checked. The source is taken at the edge before any nonblocking
// update, so the checks rely on aclk rising in the same step and process as
// clk, as in every bench here; a bench whose aclk rose after the clk
// registers' updates would show the crossing registers themselves taking new
// values.

// A load at a clock edge is checked against a change of the source in the same
// time step: the source is taken before the edge's updates and again 1 ps after
// them, long before any other edge of either clock. A source that changes at
// another edge is not a race and passes.
module crossing_hold_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             load,
  input logic [WIDTH-1:0] source
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned loads = 0;
  int unsigned races = 0;

  always @(posedge clk) begin
    if (load === 1'b1) begin
      logic [WIDTH-1:0] taken;
      realtime          edge_time;

      taken = source;
      edge_time = $realtime;
      #1ps;
      loads++;
      if (source !== taken) begin
        races++;
        $error("FAIL crossing hold: the %s source changed at the edge of its load, at %0t", NAME, edge_time);
      end
    end
  end

  final begin
    $display("CROSSING HOLD %s: %0d loads checked, %0d races", NAME, loads, races);
  end

endmodule

// The request registers also load at every clk edge of a clk domain reset,
// when the aclk register file may be writing. Their value is used only while
// mem_req is high, so this checks that it is then the word of the last load
// outside reset, taken by the checker from the source at that load. A load
// while an access is still in flight (busy) would let the old access's read
// word come after the next command, so that fails too.
module crossing_hold_use_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             load,
  input logic             used,
  input logic             busy,
  input logic [WIDTH-1:0] source,
  input logic [WIDTH-1:0] held
);

  logic [WIDTH-1:0] expected;
  bit               loaded = 1'b0;
  int unsigned      uses = 0;
  int unsigned      run = 0;
  int unsigned      longest = 0;

  always @(posedge clk) begin
    if (used === 1'b1) begin
      uses++;
      run++;
      longest = (run > longest) ? run : longest;
      if (!loaded || held !== expected) begin
        $error("FAIL crossing hold: the %s registers are used with a word not loaded outside reset, at %0t", NAME,
               $realtime);
      end
    end else begin
      run = 0;
    end
    if (load === 1'b1) begin
      if (busy !== 1'b0) begin
        $error("FAIL crossing hold: the %s registers loaded while an access was in flight, at %0t", NAME, $realtime);
      end
      expected <= source;
      loaded <= 1'b1;
    end
  end

  final begin
    $display("CROSSING HOLD %s use: %0d cycles checked, longest request %0d cycles", NAME, uses, longest);
  end

endmodule

// Request word: the clk-side request registers load on access_start outside
// a clk domain reset (regs_bridge).
bind regs_bridge crossing_hold_check #(
  .WIDTH (142),
  .NAME  ("request")
) u_crossing_hold_request (
  .clk    (clk),
  .load   (access_start && rst_sync_n),
  .source ({access_write, access_sel, access_addr, access_wdata})
);

bind regs_bridge crossing_hold_use_check #(
  .WIDTH (142),
  .NAME  ("request")
) u_crossing_hold_request_use (
  .clk    (clk),
  .load   (access_start && rst_sync_n),
  .used   (mem_req),
  .busy   (mem_req || read_back),
  .source ({access_write, access_sel, access_addr, access_wdata}),
  .held   ({mem_we, mem_sel, mem_addr, mem_wdata})
);

// Read word: the aclk memory data bytes take access_rdata where read_load
// selects it outside an aclk domain reset (regs); at every other load their
// input is the write data or zero.
bind regs crossing_hold_check #(
  .WIDTH (128),
  .NAME  ("read")
) u_crossing_hold_read (
  .clk    (aclk),
  .load   (read_load && rst_sync_n),
  .source (access_rdata)
);
