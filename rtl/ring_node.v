// Register ring stop

module ring_node #(
  parameter RING_ID = 4'h0
) (
  input ring_clk,
  input ring_rst_n,
  input test_en,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_served,
  input ring_in_error,
  input [15:0] ring_in_addr,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output ring_out_write,
  output ring_out_served,
  output ring_out_error,
  output [15:0] ring_out_addr,
  output [31:0] ring_out_data,
  output cfg_enable,
  output clear_toggle,
  output err_clear_toggle,
  output [9:0] cfg_burst_len,
  output [7:0] cfg_win_offset,
  output [15:0] cfg_mode,
  output req,
  output req_write,
  output [11:0] req_addr,
  output [31:0] req_wdata,
  input ack,
  input [31:0] ack_rdata,
  input ack_error,
  input core_idle,
  input core_in_reset
);

  localparam [11:0] ADDR_CTRL = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h001;
  localparam [11:0] ADDR_BURST_LEN = 12'h002;
  localparam [11:0] ADDR_WIN_OFFSET = 12'h003;
  localparam [11:0] ADDR_MODE = 12'h004;

  // Control flops
  reg out_valid;
  reg [1:0] settle;
  reg enable;
  reg clear_strobe;
  reg err_clear_strobe;
  reg request;
  reg response_valid;

  // Frame and register bank, no reset
  reg out_write;
  reg out_served;
  reg out_error;
  reg [15:0] out_addr;
  reg [31:0] out_data;
  reg [9:0] burst_len;
  reg [7:0] win_offset;
  reg [1:0] ref_sel;
  reg [3:0] corr_shift;
  reg [2:0] avg_shift;
  reg aligned;
  reg request_write;
  reg [11:0] request_addr;
  reg [31:0] request_wdata;
  reg [31:0] response_data;
  reg response_error;

  // Synchronize core status
  wire ack_sync;
  wire core_idle_sync;
  wire core_reset_sync;

  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  sync_2ff u_idle_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_idle),
    .q(core_idle_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_in_reset),
    .q(core_reset_sync)
  );

  // Wait for the synchronizers to fill after reset
  // Pass core-side frames unserved until then, because the synchronizers
  // read 0 for two cycles after a ring reset whatever the core shows.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  wire awake = settle[0];
  wire settled = settle[1];

  // Decode the incoming frame
  wire [11:0] frame_addr = ring_in_addr[11:0];
  wire frame_ours = awake & ring_in_valid & ~ring_in_served & (ring_in_addr[15:12] == RING_ID);

  wire hit_ctrl = frame_addr == ADDR_CTRL;
  wire hit_status = frame_addr == ADDR_STATUS;
  wire hit_burst_len = frame_addr == ADDR_BURST_LEN;
  wire hit_win_offset = frame_addr == ADDR_WIN_OFFSET;
  wire hit_mode = frame_addr == ADDR_MODE;
  wire hit_config = hit_burst_len | hit_win_offset | hit_mode;
  wire hit_core_register = (frame_addr[11:2] == 10'h040) & (frame_addr[1:0] != 2'b11);
  wire hit_ref = frame_addr[11:9] == 3'b010;
  wire hit_twiddle = frame_addr[11:9] == 3'b100;
  wire hit_peak = frame_addr[11:5] == 7'h60;
  wire hit_table = hit_ref | hit_twiddle;
  wire hit_core = hit_table | ((hit_core_register | hit_peak) & ~ring_in_write);
  wire hit_local = hit_ctrl | hit_status | hit_config;

  // Serve ring-side registers
  wire ctrl_write = frame_ours & hit_ctrl & ring_in_write;
  wire config_write = frame_ours & hit_config & ring_in_write & ~enable;
  wire local_error = hit_config ? (ring_in_write & enable) : (hit_status & ring_in_write);
  wire request_busy = request | ack_sync;

  reg [31:0] local_rdata;

  always @(*) begin
    case (1'b1)
      hit_ctrl:
        local_rdata = {31'd0, enable};
      hit_status:
        local_rdata = {29'd0, request_busy, core_reset_sync, core_idle_sync};
      hit_burst_len:
        local_rdata = {22'd0, burst_len};
      hit_win_offset:
        local_rdata = {24'd0, win_offset};
      hit_mode:
        local_rdata = {19'd0, aligned, 1'b0, avg_shift, corr_shift, 2'd0, ref_sel};
      default:
        local_rdata = 32'd0;
    endcase
  end

  // Match a held core response
  wire response_match = response_valid & (request_addr == frame_addr) & (request_write == ring_in_write) & (~ring_in_write | (request_wdata == ring_in_data));

  // Route core-side frames
  wire core_frame = frame_ours & hit_core & settled;
  wire core_refused = core_frame & core_reset_sync;
  wire core_answered = core_frame & ~core_reset_sync & response_match;
  wire request_start = core_frame & ~core_reset_sync & ~response_match & ~request_busy;
  wire response_load = request & ack_sync & ~core_reset_sync;

  // Answer the frame
  wire serve_local = frame_ours & hit_local;
  wire serve_invalid = frame_ours & ~hit_local & ~hit_core;
  wire serve = serve_local | serve_invalid | core_refused | core_answered;
  wire serve_error = (serve_local & local_error) | serve_invalid | core_refused | (core_answered & response_error);
  wire serve_read = serve & ~ring_in_write;
  wire [31:0] serve_rdata = core_answered ? response_data : local_rdata;

  // Register the frame
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= ring_in_valid;
  end

  always @(posedge ring_clk) begin
    out_write <= ring_in_write;
    out_addr <= ring_in_addr;
    out_served <= ring_in_served | serve;
    out_error <= serve ? serve_error : ring_in_error;
    out_data <= serve_read ? serve_rdata : ring_in_data;
  end

  // Strobe CLEAR and ERR_CLEAR
  // Hold each line high for one ring_clk cycle and let the core act on the
  // rising edge only. A ring reset then returns the line to 0 without a
  // command, where a toggle would have flipped and cleared the core.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_strobe <= 1'b0;
      err_clear_strobe <= 1'b0;
    end else begin
      clear_strobe <= ctrl_write & ring_in_data[8];
      err_clear_strobe <= ctrl_write & ring_in_data[9];
    end
  end

  // Track the core request
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (request_start)
        request <= 1'b1;
      else if (response_load || core_reset_sync)
        request <= 1'b0;

      if (response_load)
        response_valid <= 1'b1;
      else if (request_start || core_answered || core_reset_sync)
        response_valid <= 1'b0;
    end
  end

  // Gate the register bank
  wire bank_load = ctrl_write | config_write | request_start | response_load;
  wire bank_clk;

  clock_gate u_bank_gate (
    .clk(ring_clk),
    .enable(bank_load),
    .test_enable(test_en),
    .gclk(bank_clk)
  );

  // Write ENABLE
  always @(posedge bank_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      enable <= 1'b0;
    else if (ctrl_write)
      enable <= ring_in_data[0];
  end

  // Write the configuration
  always @(posedge bank_clk) begin
    if (config_write && hit_burst_len)
      burst_len <= ring_in_data[9:0];
    if (config_write && hit_win_offset)
      win_offset <= ring_in_data[7:0];
    if (config_write && hit_mode) begin
      ref_sel <= ring_in_data[1:0];
      corr_shift <= ring_in_data[7:4];
      avg_shift <= ring_in_data[10:8];
      aligned <= ring_in_data[12];
    end
  end

  // Hold the request and its response
  always @(posedge bank_clk) begin
    if (request_start) begin
      request_write <= ring_in_write;
      request_addr <= frame_addr;
      request_wdata <= ring_in_data;
    end
    if (response_load) begin
      response_data <= ack_rdata;
      response_error <= ack_error;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_write = out_write;
  assign ring_out_served = out_served;
  assign ring_out_error = out_error;
  assign ring_out_addr = out_addr;
  assign ring_out_data = out_data;

  assign cfg_enable = enable;
  assign clear_toggle = clear_strobe;
  assign err_clear_toggle = err_clear_strobe;
  assign cfg_burst_len = burst_len;
  assign cfg_win_offset = win_offset;
  assign cfg_mode = {3'd0, aligned, 1'b0, avg_shift, corr_shift, 2'd0, ref_sel};

  assign req = request;
  assign req_write = request_write;
  assign req_addr = request_addr;
  assign req_wdata = request_wdata;

endmodule
