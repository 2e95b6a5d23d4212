// Coefficient memories. Sets A and B each keep chains 0 to 3 and 4 to 7 in two
// memories. The smoother writes the inactive set and the apply unit reads the
// active one; a register access takes its memory in a cycle that neither of
// them uses, and one to the active set is first announced on apply_block so
// that the apply unit frees a read slot for it. A completed set becomes active
// once no estimate is open.
module coef (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         smooth_we,
  input  logic [7:0]   smooth_addr,
  input  logic [255:0] smooth_wdata,
  input  logic         smooth_last,

  input  logic         apply_re,
  input  logic [8:0]   apply_addr,
  output logic [127:0] apply_rdata,
  output logic         apply_block,
  output logic         active_valid,
  output logic [7:0]   active_n_m1,
  input  logic         estimate_open,

  input  logic         mem_req,
  input  logic         mem_we,
  input  logic [4:0]   mem_sel,
  input  logic [7:0]   mem_addr,
  input  logic [127:0] mem_wdata,
  output logic         mem_ack,
  output logic [127:0] mem_rdata,

  output logic         update_done,
  output logic         swapped,
  output logic         swap_pending,
  output logic         active_set
);

  // Memory k is set k[1] (0 for A, 1 for B), chains 4 k[0] to 4 k[0] + 3.
  logic         read_set;
  logic         write_set;
  logic [7:0]   set_n_m1 [2];
  logic [3:0]   smooth_use;
  logic [3:0]   apply_use;
  logic [3:0]   access_use;

  assign write_set = !active_set;

  // Set select
  // The apply unit reads in the cycle after it accepted a value, so its reads
  // use the set that was active in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_set <= 1'b0;
    end else begin
      read_set <= active_set;
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_use
    assign smooth_use[memory] = smooth_we && (memory / 2 == 32'(write_set));
    assign apply_use[memory] = apply_re && (2'(memory) == {read_set, apply_addr[8]});
  end

  // Register access
  // The request is taken into a local register, so that mem_ack does not
  // depend on signals that come back from the bridge in the same cycle. The
  // bridge holds mem_req, the address and the data until mem_ack. An access
  // to a set that the apply unit may read waits until apply_block has been
  // raised once for it; the apply unit then leaves one read slot free a few
  // cycles later, and the access takes the first cycle in which its memory is
  // free.
  logic       access_pending;
  logic       access_we;
  logic [1:0] target;
  logic       target_active;
  logic       announced;
  logic       memory_free;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_pending <= 1'b0;
    end else if (mem_ack) begin
      access_pending <= 1'b0;
    end else if (mem_req && (mem_sel[4:2] == 3'b100)) begin
      access_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_pending) begin
      access_we <= mem_we;
      target <= mem_sel[1:0];
    end
  end

  assign target_active = active_valid && ((target[1] == active_set) || (target[1] == read_set));
  assign memory_free = !smooth_use[target] && !apply_use[target];
  assign mem_ack = access_pending && memory_free && (!target_active || announced);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      apply_block <= 1'b0;
      announced <= 1'b0;
    end else begin
      apply_block <= access_pending && target_active && !announced;
      announced <= access_pending && !mem_ack && (announced || target_active);
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_access
    assign access_use[memory] = mem_ack && (target == 2'(memory));
  end

  // Memories
  logic         ram_ce [4];
  logic         ram_we [4];
  logic [7:0]   ram_addr [4];
  logic [127:0] ram_wdata [4];
  logic [127:0] ram_rdata [4];

  for (genvar memory = 0; memory < 4; memory++) begin : g_mem
    assign ram_ce[memory] = smooth_use[memory] || apply_use[memory] || access_use[memory];
    assign ram_we[memory] = smooth_use[memory] || (access_use[memory] && access_we);

    always_comb begin
      if (smooth_use[memory]) begin
        ram_addr[memory] = smooth_addr;
      end else if (access_use[memory]) begin
        ram_addr[memory] = mem_addr;
      end else begin
        ram_addr[memory] = apply_addr[7:0];
      end
    end

    assign ram_wdata[memory] = smooth_use[memory] ? smooth_wdata[128 * (memory % 2) +: 128] : mem_wdata;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce[memory]),
      .we    (ram_we[memory]),
      .addr  (ram_addr[memory]),
      .wdata (ram_wdata[memory]),
      .rdata (ram_rdata[memory])
    );
  end

  // Read data
  // The register read word is zero outside its cycle, so that it can be
  // merged with the measurement banks' answer.
  logic [1:0] apply_memory;
  logic       read_back;
  logic [1:0] read_back_memory;

  always_ff @(posedge clk) begin
    apply_memory <= {read_set, apply_addr[8]};
    read_back_memory <= target;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_back <= 1'b0;
    end else begin
      read_back <= mem_ack && !access_we;
    end
  end

  assign apply_rdata = ram_rdata[apply_memory];
  assign mem_rdata = read_back ? ram_rdata[read_back_memory] : 128'd0;

  // Completion and swap
  // The update is complete in the cycle after the write of group N-1 reached
  // the memories. The set then waits for the end of the open estimate.
  logic swap;

  assign swap = swap_pending && !estimate_open;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active_set <= 1'b0;
      active_valid <= 1'b0;
      swap_pending <= 1'b0;
      update_done <= 1'b0;
      swapped <= 1'b0;
    end else begin
      update_done <= smooth_we && smooth_last;
      swapped <= swap;
      if (smooth_we && smooth_last) begin
        swap_pending <= 1'b1;
      end else if (swap) begin
        swap_pending <= 1'b0;
        active_set <= write_set;
        active_valid <= 1'b1;
      end
    end
  end

  // Group count of each set
  logic [1:0] set_n_m1_clk;

  for (genvar set = 0; set < 2; set++) begin : g_set_n_m1
    clock_gate u_gate_set_n_m1 (
      .clk         (clk),
      .enable      ((smooth_we && smooth_last && (write_set == 1'(set))) || !rst_sync_n),
      .test_enable (scan_en),
      .gclk        (set_n_m1_clk[set])
    );

    // A register of its own for each set: an array written under several
    // clocks reads as a memory to the RTL check.
    logic [7:0] count;

    always_ff @(posedge set_n_m1_clk[set]) begin
      if (!rst_sync_n) begin
        count <= 8'd0;
      end else begin
        count <= smooth_addr;
      end
    end

    assign set_n_m1[set] = count;
  end

  assign active_n_m1 = set_n_m1[active_set];

  // Reset seen
  // From a random start rst_sync_n can read high before the synchronizer has
  // been cleared, so the assertions wait for the first reset. Only they read
  // this flag, a two-state variable that starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Write-readback consistency
  // After "Data Integrity Drills", Drill 4: a read returns the word of the
  // last write to its address. The simulators that run the bench cannot hold
  // a sequence local variable, so every write is kept in a shadow copy of the
  // memory instead; words not written since reset are not checked.
  for (genvar memory = 0; memory < 4; memory++) begin : g_readback
    logic [127:0] shadow [256];
    logic [255:0] written;
    logic         check;
    logic [127:0] expected;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        written <= '0;
      end else if (ram_ce[memory] && ram_we[memory]) begin
        written[ram_addr[memory]] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ram_ce[memory] && ram_we[memory]) begin
        shadow[ram_addr[memory]] <= ram_wdata[memory];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        check <= 1'b0;
      end else begin
        check <= ram_ce[memory] && !ram_we[memory] && written[ram_addr[memory]];
      end
      expected <= shadow[ram_addr[memory]];
    end

    a_write_readback: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
      check |-> (ram_rdata[memory] == expected));
  end

  // The smoother and the apply unit never meet, since a start waits while a
  // set waits for its swap.
  a_write_read_apart: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !reset_seen)
    !(|(smooth_use & apply_use)));

endmodule
