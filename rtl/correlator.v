// Correlator sequencer, window and lanes

module correlator #(parameter LANES = 8) (
  input clk,
  input rst_n,
  input test_en,
  input [7:0] cfg_win_offset,
  input [1:0] cfg_ref_sel,
  input [3:0] cfg_corr_shift,
  input [1:0] buf_full,
  input [4:0] buf0_chain,
  input [4:0] buf1_chain,
  output [1:0] buf_release,
  output [1:0] capr0_en,
  output [8:0] capr0_addr,
  // Bits 31:24 of a capture word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] cap0_rdata0,
  input [31:0] cap1_rdata0,
  output [1:0] capr1_en,
  output [8:0] capr1_addr,
  input [31:0] cap0_rdata1,
  input [31:0] cap1_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0] ref_en1,
  output [7:0] ref_addr1,
  input [31:0] ref0_rdata1,
  input [31:0] ref1_rdata1,
  output fold_valid,
  input fold_ready,
  output [4:0] fold_chain,
  output [3:0] fold_pass,
  output fold_last,
  output [LANES*32-1:0] fold_taps,
  output idle);

  localparam GROUPS = (LANES + 1) / 2;
  localparam [31:0] LAST_PASS = (32 + LANES - 1) / LANES - 1;
  localparam [31:0] PRELOAD_STEP = 256 - LANES;
  localparam [31:0] LAST_PRIME = LANES - 1;
  localparam [31:0] LANE_STRIDE = LANES;

  wire gclk;

  // Sequencer state
  reg active;
  reg priming;
  reg [3:0] prime_count;
  reg [3:0] pass;
  reg [7:0] step;
  reg current_buffer;
  reg next_chain_ready;
  reg [4:0] current_chain;
  reg [8:0] pass_base;
  reg [8:0] stream_addr;
  reg [8:0] preload_addr;

  // Request registers
  reg [1:0] stream_en_reg;
  reg [8:0] stream_addr_reg;
  reg [1:0] preload_en_reg;
  reg [8:0] preload_addr_reg;
  reg [1:0] ref_en_reg;
  reg [7:0] ref_addr_reg;
  reg [1:0] release_reg;

  // Tokens from request to data
  reg [2:0] mac_pipe;
  reg [2:0] first_pipe;
  reg [2:0] odd_pipe;
  reg [2:0] stream_buffer_pipe;
  reg [2:0] preload_pipe;
  reg [2:0] preload_buffer_pipe;
  reg [8:0] last_pipe;
  reg [8:0] busy_pipe;
  reg mac_central;
  reg first_central;
  reg preload_central;

  reg [23:0] stream_sample;
  reg [23:0] preload_sample;
  reg [15:0] reference_sample;
  reg [15:0] reference_upper;
  reg [23:0] stream_tail;
  reg [23:0] preload_tail;

  reg [GROUPS-1:0] mac_group;
  reg [GROUPS-1:0] first_group;
  reg [GROUPS-1:0] last_group;
  reg [GROUPS-1:0] preload_group;
  reg [GROUPS*16-1:0] reference_group;

  reg fold_valid_reg;
  reg [4:0] fold_chain_reg;
  reg [3:0] fold_pass_reg;
  reg fold_last_reg;

  wire [23:0] window_chain [0:LANES];
  wire [23:0] shadow_chain [0:LANES];

  // Issue decisions
  wire last_pass = (pass == LAST_PASS[3:0]);
  wire pass_end = (step == 8'hff);
  // Hold the last step of a pass while the output register is still full. Its sums arrive there
  // eight cycles after issue, and nothing else fills the register in between.
  wire output_free = !fold_valid_reg || fold_ready;
  wire issue = active && !(pass_end && !output_free);
  wire take = !active && !priming && buf_full[current_buffer];
  wire prime_done = priming && (prime_count == LAST_PRIME[3:0]);
  wire other_full = current_buffer ? buf_full[0] : buf_full[1];
  wire preload_start = (step == PRELOAD_STEP[7:0]);
  wire chain_ready_now = preload_start ? other_full : next_chain_ready;
  wire preload_window = (step >= PRELOAD_STEP[7:0]);
  wire preload_active = issue && preload_window && (!last_pass || chain_ready_now);
  wire preload_buffer_active = last_pass ? !current_buffer : current_buffer;
  wire [8:0] next_base = last_pass ? {1'b0, cfg_win_offset} : pass_base + LANE_STRIDE[8:0];
  wire [8:0] preload_addr_active = preload_start ? next_base : preload_addr;
  wire [4:0] take_chain = current_buffer ? buf1_chain : buf0_chain;
  wire [4:0] next_chain = current_buffer ? buf0_chain : buf1_chain;
  wire [31:0] reference_word = cfg_ref_sel[1] ? ref1_rdata1 : ref0_rdata1;
  wire pipe_busy = (busy_pipe != 9'd0);

  // The gate also opens while rst_n is low. A simulator that starts with rst_n already low sees no
  // reset edge, so the flops would otherwise keep their initial values until the first gated edge.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active || priming || take || pipe_busy || (fold_valid_reg && fold_ready)),
    .test_enable(test_en),
    .gclk(gclk));

  // Step through passes and chains
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      priming <= 1'b0;
      prime_count <= 4'd0;
      pass <= 4'd0;
      step <= 8'd0;
      current_buffer <= 1'b0;
      next_chain_ready <= 1'b0;
    end else begin
      if (take) begin
        priming <= 1'b1;
        prime_count <= 4'd1;
      end else if (priming) begin
        prime_count <= prime_count + 4'd1;
        if (prime_done) begin
          priming <= 1'b0;
          active <= 1'b1;
          pass <= 4'd0;
          step <= 8'd0;
        end
      end else if (issue) begin
        step <= step + 8'd1;
        if (preload_start)
          next_chain_ready <= chain_ready_now;
        if (pass_end) begin
          if (!last_pass) begin
            pass <= pass + 4'd1;
          end else if (next_chain_ready) begin
            pass <= 4'd0;
            current_buffer <= !current_buffer;
          end else begin
            active <= 1'b0;
            current_buffer <= !current_buffer;
          end
        end
      end
    end
  end

  // Track the addresses
  always @(posedge gclk) begin
    if (take) begin
      current_chain <= take_chain;
      pass_base <= {1'b0, cfg_win_offset};
      preload_addr <= {1'b0, cfg_win_offset} + 9'd1;
    end else if (priming) begin
      preload_addr <= preload_addr + 9'd1;
    end else if (issue) begin
      if (step == 8'd0)
        stream_addr <= pass_base + LANE_STRIDE[8:0];
      else
        stream_addr <= stream_addr + 9'd1;
      if (preload_window)
        preload_addr <= preload_addr_active + 9'd1;
      if (pass_end) begin
        pass_base <= next_base;
        if (last_pass)
          current_chain <= next_chain;
      end
    end
  end

  // Load the request registers
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_en_reg <= 2'b00;
      preload_en_reg <= 2'b00;
      ref_en_reg <= 2'b00;
      release_reg <= 2'b00;
    end else begin
      stream_en_reg <= 2'b00;
      preload_en_reg <= 2'b00;
      ref_en_reg <= 2'b00;
      release_reg <= 2'b00;
      if (take) begin
        preload_en_reg[current_buffer] <= 1'b1;
      end else if (priming) begin
        preload_en_reg[current_buffer] <= 1'b1;
      end else if (issue) begin
        if (step != 8'd0)
          stream_en_reg[current_buffer] <= 1'b1;
        if (!step[0])
          ref_en_reg[cfg_ref_sel[1]] <= 1'b1;
        if (preload_active)
          preload_en_reg[preload_buffer_active] <= 1'b1;
        if (pass_end && last_pass)
          release_reg[current_buffer] <= 1'b1;
      end
    end
  end

  always @(posedge gclk) begin
    if (take)
      preload_addr_reg <= {1'b0, cfg_win_offset};
    else if (priming)
      preload_addr_reg <= preload_addr;
    else if (preload_active)
      preload_addr_reg <= preload_addr_active;
    if (issue) begin
      stream_addr_reg <= stream_addr;
      ref_addr_reg <= {cfg_ref_sel[0], step[7:1]};
    end
  end

  // Hold the pass description for the averager
  always @(posedge gclk) begin
    if (issue && pass_end) begin
      fold_chain_reg <= current_chain;
      fold_pass_reg <= pass;
      fold_last_reg <= last_pass;
    end
  end

  // Carry tokens to the read data
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_pipe <= 3'd0;
      first_pipe <= 3'd0;
      odd_pipe <= 3'd0;
      stream_buffer_pipe <= 3'd0;
      preload_pipe <= 3'd0;
      preload_buffer_pipe <= 3'd0;
      last_pipe <= 9'd0;
      busy_pipe <= 9'd0;
      mac_central <= 1'b0;
      first_central <= 1'b0;
      preload_central <= 1'b0;
    end else begin
      mac_pipe <= {mac_pipe[1:0], issue};
      first_pipe <= {first_pipe[1:0], issue && (step == 8'd0)};
      odd_pipe <= {odd_pipe[1:0], step[0]};
      stream_buffer_pipe <= {stream_buffer_pipe[1:0], current_buffer};
      preload_pipe <= {preload_pipe[1:0], take || priming || preload_active};
      preload_buffer_pipe <= {preload_buffer_pipe[1:0], (take || priming) ? current_buffer : preload_buffer_active};
      last_pipe <= {last_pipe[7:0], issue && pass_end};
      busy_pipe <= {busy_pipe[7:0], issue || take || priming};
      mac_central <= mac_pipe[2];
      first_central <= first_pipe[2];
      preload_central <= preload_pipe[2];
    end
  end

  // Capture the read data
  always @(posedge gclk) begin
    stream_sample <= stream_buffer_pipe[2] ? cap1_rdata1[23:0] : cap0_rdata1[23:0];
    preload_sample <= preload_buffer_pipe[2] ? cap1_rdata0[23:0] : cap0_rdata0[23:0];

    // A reference word is read on even steps only, and the odd step takes its upper half from here.
    if (odd_pipe[2])
      reference_sample <= reference_upper;
    else
      reference_sample <= reference_word[15:0];
    if (mac_pipe[2] && !odd_pipe[2])
      reference_upper <= reference_word[31:16];
  end

  // Copy the broadcast per lane pair
  // These copies are equal on purpose and must be kept apart by synthesis, because each drives only two lanes.
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_group <= {GROUPS{1'b0}};
      first_group <= {GROUPS{1'b0}};
      last_group <= {GROUPS{1'b0}};
      preload_group <= {GROUPS{1'b0}};
    end else begin
      mac_group <= {GROUPS{mac_central}};
      first_group <= {GROUPS{first_central}};
      last_group <= {GROUPS{last_pipe[3]}};
      preload_group <= {GROUPS{preload_central}};
    end
  end

  always @(posedge gclk) begin
    reference_group <= {GROUPS{reference_sample}};
    stream_tail <= stream_sample;
    preload_tail <= preload_sample;
  end

  // Mark the output register full
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      fold_valid_reg <= 1'b0;
    else if (last_pipe[8])
      fold_valid_reg <= 1'b1;
    else if (fold_ready)
      fold_valid_reg <= 1'b0;
  end

  // Lanes
  assign window_chain[LANES] = stream_tail;
  assign shadow_chain[LANES] = preload_tail;

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane
      corr_lane u_lane (
        .clk(gclk),
        .rst_n(rst_n),
        .window_shift(mac_group[k/2] && !first_group[k/2]),
        .window_load(mac_group[k/2] && first_group[k/2]),
        .shadow_shift(preload_group[k/2]),
        .mac(mac_group[k/2]),
        .first(first_group[k/2]),
        .last(last_group[k/2]),
        .window_in(window_chain[k+1]),
        .shadow_in(shadow_chain[k+1]),
        .reference(reference_group[(k/2)*16 +: 16]),
        .corr_shift(cfg_corr_shift),
        .window_out(window_chain[k]),
        .shadow_out(shadow_chain[k]),
        .tap(fold_taps[k*32 +: 32]));
    end
  endgenerate

  assign buf_release = release_reg;
  assign capr0_en = preload_en_reg;
  assign capr0_addr = preload_addr_reg;
  assign capr1_en = stream_en_reg;
  assign capr1_addr = stream_addr_reg;
  assign ref_en1 = ref_en_reg;
  assign ref_addr1 = ref_addr_reg;
  assign fold_valid = fold_valid_reg;
  assign fold_chain = fold_chain_reg;
  assign fold_pass = fold_pass_reg;
  assign fold_last = fold_last_reg;
  assign idle = !active && !priming && !pipe_busy && !fold_valid_reg;

endmodule
