// Encodings and index helpers shared by the solver lane's modules
package lane_pkg;

  // Kinds of operation
  localparam logic [1:0] KIND_ENERGY = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_NORM = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  // Q4.14 one, the start of every coefficient
  localparam logic [35:0] COEF_ONE = {18'sd0, 18'sd16384};

  // An entry (recv, slot) stands for the pair (sender, recv): slot k of a
  // chain's seven holds the other chains in ascending order.
  function automatic logic [2:0] sender_of(input logic [2:0] recv, input logic [2:0] slot);
    return (slot < recv) ? slot : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_of(input logic [2:0] chain, input logic [2:0] other);
    return (other < chain) ? other : other - 3'd1;
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [47:0] value);
    if (value > 48'sd131071) begin
      return 18'h1FFFF;
    end
    if (value < -48'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

endpackage
