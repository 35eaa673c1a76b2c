// Capture ingress

// LANES is unused here. It is kept so that every datapath unit takes the same parameter.
/* verilator lint_off UNUSEDPARAM */
module ingress #(parameter LANES = 8) (
/* verilator lint_on UNUSEDPARAM */
  input clk,
  input rst_n,
  input test_en,
  input cap_valid,
  output cap_ready,
  input [28:0] cap_data,
  input running,
  input start,
  input start_search,
  input [9:0] cfg_burst_len,
  output [1:0] capw_en,
  output [8:0] capw_addr,
  output [31:0] capw_data,
  output [1:0] buf_full,
  output [4:0] buf0_chain,
  output [4:0] buf1_chain,
  input [1:0] buf_release,
  output chain_error,
  output [15:0] discard_count,
  output [15:0] burst_count,
  output idle);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL = 2'd2;

  wire gclk;

  reg cap_ready_reg;
  reg in_valid;
  reg [28:0] in_data;
  reg [1:0] skid_count;
  reg [28:0] skid_head;
  reg [28:0] skid_tail;

  reg [1:0] state0;
  reg [1:0] state1;
  reg fill_buffer;
  reg [8:0] index;
  reg searching;
  reg previous_valid;
  reg [4:0] previous_chain;
  reg [4:0] chain0;
  reg [4:0] chain1;

  reg [1:0] write_en;
  reg [8:0] write_addr;
  reg [23:0] write_data;
  reg chain_error_reg;
  reg [15:0] discard_count_reg;
  reg [15:0] burst_count_reg;

  // Pick the oldest sample
  wire head_valid = (skid_count != 2'd0) || in_valid;
  wire [28:0] head = (skid_count != 2'd0) ? skid_head : in_data;
  wire [4:0] head_chain = head[28:24];

  wire fill_state_full = fill_buffer ? (state1 == FULL) : (state0 == FULL);
  wire pop = running && head_valid && !fill_state_full;
  wire from_skid = pop && (skid_count != 2'd0);
  wire push = running && in_valid && !(pop && (skid_count == 2'd0));
  wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, from_skid};

  // Frame the sample
  wire found = previous_valid && (head_chain != previous_chain);
  wire discard = pop && searching && !found;
  wire accept = pop && !discard;
  wire burst_start = (index == 9'd0);
  wire [4:0] burst_chain = fill_buffer ? chain1 : chain0;
  wire [9:0] index_next = {1'b0, index} + 10'd1;
  wire burst_end = (index_next == cfg_burst_len);

  wire busy = (state0 != FREE) || (state1 != FREE) || in_valid || (skid_count != 2'd0) || (write_en != 2'b00);

  // The gate also opens while rst_n is low. A simulator that starts with rst_n already low sees no
  // reset edge, so the flops would otherwise keep their initial values until the first gated edge.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || running || start || busy || cap_ready_reg || chain_error_reg),
    .test_enable(test_en),
    .gclk(gclk));

  // Capture the port
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      cap_ready_reg <= 1'b0;
    end else begin
      in_valid <= cap_valid && cap_ready_reg;
      cap_ready_reg <= running && ({1'b0, skid_count_next} + {2'b00, cap_ready_reg} <= 3'd1);
    end
  end

  always @(posedge gclk) begin
    if (cap_valid && cap_ready_reg)
      in_data <= cap_data;
  end

  // Absorb samples that arrive after ready falls
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      skid_count <= 2'd0;
    else if (!running)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  always @(posedge gclk) begin
    if (from_skid) begin
      if (skid_count == 2'd2)
        skid_head <= skid_tail;
      else if (push)
        skid_head <= in_data;
      if (push)
        skid_tail <= in_data;
    end else if (push) begin
      if (skid_count == 2'd0)
        skid_head <= in_data;
      else
        skid_tail <= in_data;
    end
  end

  // Search for the burst boundary
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      previous_valid <= 1'b0;
    end else if (start) begin
      searching <= start_search;
      previous_valid <= 1'b0;
    end else if (discard) begin
      previous_valid <= 1'b1;
    end else if (accept) begin
      searching <= 1'b0;
    end
  end

  always @(posedge gclk) begin
    if (discard)
      previous_chain <= head_chain;
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      discard_count_reg <= 16'd0;
    else if (start)
      discard_count_reg <= 16'd0;
    else if (discard && (discard_count_reg != 16'hffff))
      discard_count_reg <= discard_count_reg + 16'd1;
  end

  // Fill the buffers in turn
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state0 <= FREE;
      state1 <= FREE;
      fill_buffer <= 1'b0;
      index <= 9'd0;
      burst_count_reg <= 16'd0;
      chain_error_reg <= 1'b0;
    end else begin
      chain_error_reg <= 1'b0;
      if (buf_release[0] && (state0 == FULL))
        state0 <= FREE;
      if (buf_release[1] && (state1 == FULL))
        state1 <= FREE;
      if (!running) begin
        index <= 9'd0;
        if (state0 == FILLING)
          state0 <= FREE;
        if (state1 == FILLING)
          state1 <= FREE;
      end else if (accept) begin
        if (!burst_start && (head_chain != burst_chain))
          chain_error_reg <= 1'b1;
        if (burst_end) begin
          index <= 9'd0;
          fill_buffer <= !fill_buffer;
          burst_count_reg <= burst_count_reg + 16'd1;
          if (fill_buffer)
            state1 <= FULL;
          else
            state0 <= FULL;
        end else begin
          index <= index_next[8:0];
          if (fill_buffer)
            state1 <= FILLING;
          else
            state0 <= FILLING;
        end
      end
    end
  end

  always @(posedge gclk) begin
    if (accept && burst_start) begin
      if (fill_buffer)
        chain1 <= head_chain;
      else
        chain0 <= head_chain;
    end
  end

  // Write the capture buffer
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      write_en <= 2'b00;
    else
      write_en <= {accept && fill_buffer, accept && !fill_buffer};
  end

  always @(posedge gclk) begin
    if (accept) begin
      write_addr <= index;
      write_data <= head[23:0];
    end
  end

  assign cap_ready = cap_ready_reg;
  assign capw_en = write_en;
  assign capw_addr = write_addr;
  assign capw_data = {8'h00, write_data};
  assign buf_full = {state1 == FULL, state0 == FULL};
  assign buf0_chain = chain0;
  assign buf1_chain = chain1;
  assign chain_error = chain_error_reg;
  assign discard_count = discard_count_reg;
  assign burst_count = burst_count_reg;
  assign idle = !busy;

endmodule
