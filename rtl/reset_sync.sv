// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stage;
  logic [1:0] sync_stage;

  // Cleared stages
  // These two map to the kit's flip-flop with asynchronous clear and are kept
  // out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  assign rst_async_n = async_stage[1];

  // Retimed stages
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], async_stage[1]};
  end

  assign rst_sync_n = sync_stage[1];

endmodule
