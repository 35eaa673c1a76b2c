// Tap averager

module averager #(parameter LANES = 8) (
  input clk,
  input rst_n,
  input test_en,
  input [2:0] cfg_avg_shift,
  input clear,
  input fold_valid,
  output fold_ready,
  input [4:0] fold_chain,
  input [3:0] fold_pass,
  input fold_last,
  input [LANES*32-1:0] fold_taps,
  output [1:0] avg_en0,
  output [1:0] avg_we0,
  output [8:0] avg_addr0,
  output [31:0] avg_wdata0,
  input [31:0] avg0_rdata0,
  input [31:0] avg1_rdata0,
  output be_valid,
  input be_ready,
  output [4:0] be_chain,
  input be_busy,
  input [4:0] be_busy_chain,
  output idle);

  localparam [31:0] LAST_LANE = LANES - 1;
  localparam [31:0] LANE_STRIDE = LANES;

  wire gclk;

  reg busy;
  reg issue_wait;
  reg issue_done;
  reg [3:0] lane;
  reg [5:0] tap;
  reg [4:0] chain;
  reg last_fold;
  reg [2:0] shift;
  reg burst_fresh;
  reg fresh_fold;
  reg [31:0] fresh;

  reg [2:0] read_pipe;
  reg [2:0] last_pipe;
  reg [3:0] lane_pipe [0:1];
  reg [4:0] tap_pipe [0:2];
  reg [1:0] update_pipe;
  reg [1:0] update_last_pipe;
  reg [4:0] update_tap;
  reg write_last;

  reg [31:0] tap_value;
  reg signed [16:0] diff_i;
  reg signed [16:0] diff_q;
  reg [15:0] old_i;
  reg [15:0] old_q;

  reg [1:0] en_reg;
  reg [1:0] we_reg;
  reg [8:0] addr_reg;
  reg [31:0] wdata_reg;
  reg fold_ready_reg;

  reg be_valid_reg;
  reg [4:0] be_chain_reg;

  // Hold a fold while the back end owns its chain
  // The back end must raise be_busy at the edge that takes the chain, or a fold could slip in between.
  wire pending_same = be_valid_reg && (be_chain_reg == fold_chain);
  wire reading_same = be_busy && (be_busy_chain == fold_chain);
  wire slot_taken = fold_last && be_valid_reg;
  wire accept = fold_valid && !busy && !pending_same && !reading_same && !slot_taken;

  wire fresh_now = (fold_pass == 4'd0) ? fresh[fold_chain] : burst_fresh;
  wire read_issue = busy && !issue_wait && !issue_done;
  wire read_last = (lane == LAST_LANE[3:0]) || (tap == 6'd31);

  // The new average always lies between the old one and the tap, so the top bit of the step is not needed.
  function [15:0] update;
    input [15:0] old;
    input signed [16:0] diff;
    input [2:0] amount;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [16:0] step;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
      step = diff >>> amount;
      update = old + step[15:0];
    end
  endfunction

  // Take zero as the old average of a fresh fold, because the memory word may never have been written.
  wire [31:0] read_word = tap_pipe[2][0] ? avg1_rdata0 : avg0_rdata0;
  wire [31:0] old_word = fresh_fold ? 32'd0 : read_word;
  wire [15:0] new_i = update(old_i, diff_i, shift);
  wire [15:0] new_q = update(old_q, diff_q, shift);

  // The gate also opens while rst_n is low. A simulator that starts with rst_n already low sees no
  // reset edge, so the flops would otherwise keep their initial values until the first gated edge.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || fold_valid || busy || clear || be_valid_reg || fold_ready_reg),
    .test_enable(test_en),
    .gclk(gclk));

  // Start and pace a fold
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_wait <= 1'b0;
      issue_done <= 1'b0;
      lane <= 4'd0;
      tap <= 6'd0;
    end else if (accept) begin
      busy <= 1'b1;
      issue_wait <= 1'b0;
      issue_done <= 1'b0;
      lane <= 4'd0;
      tap <= fold_pass * LANE_STRIDE[5:0];
    end else if (busy) begin
      if (read_issue) begin
        issue_wait <= 1'b1;
        lane <= lane + 4'd1;
        tap <= tap + 6'd1;
        if (read_last)
          issue_done <= 1'b1;
      end else begin
        issue_wait <= 1'b0;
      end
      if (write_last)
        busy <= 1'b0;
    end
  end

  always @(posedge gclk) begin
    if (accept) begin
      chain <= fold_chain;
      last_fold <= fold_last;
      shift <= fresh_now ? 3'd0 : cfg_avg_shift;
      fresh_fold <= fresh_now;
      if (fold_pass == 4'd0)
        burst_fresh <= fresh[fold_chain];
    end
  end

  // Mark chains fresh
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      fresh <= 32'hffffffff;
    else if (clear)
      fresh <= 32'hffffffff;
    else if (accept && (fold_pass == 4'd0))
      fresh[fold_chain] <= 1'b0;
  end

  // Carry the read tokens
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      last_pipe <= 3'd0;
      update_pipe <= 2'd0;
      update_last_pipe <= 2'd0;
      write_last <= 1'b0;
      fold_ready_reg <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
      last_pipe <= {last_pipe[1:0], read_issue && read_last};
      update_pipe <= {update_pipe[0], read_pipe[2]};
      update_last_pipe <= {update_last_pipe[0], read_pipe[2] && last_pipe[2]};
      write_last <= update_pipe[1] && update_last_pipe[1];
      fold_ready_reg <= read_pipe[1] && last_pipe[1];
    end
  end

  always @(posedge gclk) begin
    if (read_issue) begin
      lane_pipe[0] <= lane;
      tap_pipe[0] <= tap[4:0];
    end
    lane_pipe[1] <= lane_pipe[0];
    tap_pipe[1] <= tap_pipe[0];
    tap_pipe[2] <= tap_pipe[1];
    if (read_pipe[2])
      update_tap <= tap_pipe[2];
  end

  // Pad the taps to 16 lanes, so that every lane index selects defined bits
  wire [16*32-1:0] padded_taps = {{(16-LANES)*32{1'b0}}, fold_taps};

  // Take the difference to the stored average
  always @(posedge gclk) begin
    if (read_pipe[1])
      tap_value <= padded_taps[lane_pipe[1]*32 +: 32];
    if (read_pipe[2]) begin
      diff_i <= {tap_value[31], tap_value[31:16]} - {old_word[31], old_word[31:16]};
      diff_q <= {tap_value[15], tap_value[15:0]} - {old_word[15], old_word[15:0]};
      old_i <= old_word[31:16];
      old_q <= old_word[15:0];
    end
  end

  // Issue reads and writes on port 0
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      en_reg <= 2'b00;
      we_reg <= 2'b00;
    end else if (read_issue) begin
      en_reg <= {tap[0], !tap[0]};
      we_reg <= 2'b00;
    end else if (update_pipe[1]) begin
      en_reg <= {update_tap[0], !update_tap[0]};
      we_reg <= {update_tap[0], !update_tap[0]};
    end else begin
      en_reg <= 2'b00;
      we_reg <= 2'b00;
    end
  end

  always @(posedge gclk) begin
    if (read_issue)
      addr_reg <= {chain, tap[4:1]};
    else if (update_pipe[1]) begin
      addr_reg <= {chain, update_tap[4:1]};
      wdata_reg <= {new_i, new_q};
    end
  end

  // Hand the chain to the back end
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      be_valid_reg <= 1'b0;
    end else begin
      if (write_last && last_fold)
        be_valid_reg <= 1'b1;
      else if (be_ready)
        be_valid_reg <= 1'b0;
    end
  end

  always @(posedge gclk) begin
    if (write_last && last_fold)
      be_chain_reg <= chain;
  end

  assign fold_ready = fold_ready_reg;
  assign avg_en0 = en_reg;
  assign avg_we0 = we_reg;
  assign avg_addr0 = addr_reg;
  assign avg_wdata0 = wdata_reg;
  assign be_valid = be_valid_reg;
  assign be_chain = be_chain_reg;
  assign idle = !busy && !be_valid_reg && !fold_ready_reg;

endmodule
