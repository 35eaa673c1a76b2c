// Register bridge and engine control

module reg_bridge (
  input clk,
  input rst_n,
  input test_en,
  input cfg_enable,
  input clear_toggle,
  input err_clear_toggle,
  input [9:0] cfg_burst_len_ring,
  input [7:0] cfg_win_offset_ring,
  input [15:0] cfg_mode_ring,
  input req,
  input req_write,
  input [11:0] req_addr,
  input [31:0] req_wdata,
  output ack,
  output [31:0] ack_rdata,
  output ack_error,
  output core_idle_out,
  output core_in_reset,
  output running,
  output start,
  output start_search,
  output [9:0] burst_len,
  output [7:0] win_offset,
  output [1:0] ref_sel,
  output [3:0] corr_shift,
  output [2:0] avg_shift,
  output clear,
  input chain_error,
  input [15:0] discard_count,
  input [15:0] burst_count,
  input units_idle,
  output [1:0] ref_en0,
  output ref_we0,
  output [7:0] ref_addr0,
  output [31:0] ref_wdata0,
  input [31:0] ref0_rdata0,
  input [31:0] ref1_rdata0,
  output twd_en0,
  output twd_we0,
  output [8:0] twd_addr0,
  output [31:0] twd_wdata0,
  input [31:0] twd_rdata0,
  output [4:0] peak_addr,
  input [31:0] peak_rdata
);

  localparam [2:0] ACCESS_IDLE = 3'd0;
  localparam [2:0] ACCESS_DECODE = 3'd1;
  localparam [2:0] ACCESS_MEMORY = 3'd2;
  localparam [2:0] ACCESS_WAIT = 3'd3;
  localparam [2:0] ACCESS_READ = 3'd4;
  localparam [2:0] ACCESS_ACK = 3'd5;

  // Control flops
  reg reset_level;
  reg idle_level;
  reg [1:0] settle;
  reg req_armed;
  reg clear_seen;
  reg err_clear_seen;
  reg clear_pulse;
  reg running_reg;
  reg start_reg;
  reg start_search_reg;
  reg search_forced;
  reg [1:0] enable_settled;
  reg checking;
  reg refused;
  reg chain_error_flag;
  reg config_error_flag;
  reg table_error_flag;
  reg [2:0] access_state;
  reg ack_reg;
  reg [1:0] ref_enable;
  reg twd_enable;
  reg memory_write;

  // Register bank, no reset
  reg [9:0] burst_len_reg;
  reg [7:0] win_offset_reg;
  reg [1:0] ref_sel_reg;
  reg [3:0] corr_shift_reg;
  reg [2:0] avg_shift_reg;
  reg aligned_reg;
  reg access_write;
  reg [11:0] access_addr;
  reg [31:0] access_wdata;
  reg [31:0] ack_rdata_reg;
  reg ack_error_reg;

  // Report reset and idle to the ring
  // Preset reset_level with the reset itself, so that the ring sees it from
  // the start of the reset until the first edge after release.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_level <= 1'b1;
    else
      reset_level <= 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_level <= 1'b0;
    else
      idle_level <= units_idle;
  end

  // Synchronize ring controls
  wire enable_sync;
  wire clear_sync;
  wire err_clear_sync;
  wire req_sync;

  sync_2ff u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_enable),
    .q(enable_sync)
  );

  sync_2ff u_clear_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clear_toggle),
    .q(clear_sync)
  );

  sync_2ff u_err_clear_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(err_clear_toggle),
    .q(err_clear_sync)
  );

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // Arm the request input
  // Take a request only after a real low has been seen, because the
  // synchronizer reads 0 for two cycles after reset whatever the ring drives.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      req_armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_sync)
        req_armed <= 1'b1;
    end
  end

  // Detect CLEAR and ERR_CLEAR strobes
  wire err_clear = err_clear_sync & ~err_clear_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      err_clear_seen <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      clear_seen <= clear_sync;
      err_clear_seen <= err_clear_sync;
      clear_pulse <= clear_sync & ~clear_seen;
    end
  end

  // Check the captured configuration
  wire length_legal = (burst_len_reg >= 10'd288) & (burst_len_reg <= 10'd512);
  wire offset_legal = ({2'b00, win_offset_reg} + 10'd287) <= burst_len_reg;
  wire config_legal = length_legal & offset_legal;
  wire table_busy = (access_state != ACCESS_IDLE) & (access_state != ACCESS_ACK);
  wire capture = ~running_reg & ~checking & ~refused & enable_sync & units_idle & ~table_busy;
  wire launch = checking & config_legal & enable_sync;

  // Start and stop the engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_reg <= 1'b0;
      start_reg <= 1'b0;
      start_search_reg <= 1'b0;
      search_forced <= 1'b1;
      enable_settled <= 2'b00;
      checking <= 1'b0;
      refused <= 1'b0;
    end else begin
      enable_settled <= {enable_settled[0], 1'b1};
      checking <= capture;
      start_reg <= launch;

      if (launch) begin
        running_reg <= 1'b1;
        search_forced <= 1'b0;
        start_search_reg <= ~aligned_reg | search_forced;
      end else if (running_reg && !enable_sync) begin
        running_reg <= 1'b0;
      end

      // Drop the forced search once ENABLE is seen low after the reset, because software then starts the
      // engine itself and knows where the front-end stands. Only a restart with ENABLE still set must search.
      if (enable_settled[1] && !enable_sync)
        search_forced <= 1'b0;

      if (checking && !config_legal)
        refused <= 1'b1;
      else if (!enable_sync)
        refused <= 1'b0;
    end
  end

  // Keep sticky errors
  wire table_refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_error_flag <= 1'b0;
      config_error_flag <= 1'b0;
      table_error_flag <= 1'b0;
    end else begin
      if (chain_error)
        chain_error_flag <= 1'b1;
      else if (err_clear)
        chain_error_flag <= 1'b0;

      if (checking && !config_legal)
        config_error_flag <= 1'b1;
      else if (err_clear)
        config_error_flag <= 1'b0;

      if (table_refused)
        table_error_flag <= 1'b1;
      else if (err_clear)
        table_error_flag <= 1'b0;
    end
  end

  // Decode the core-side access
  wire hit_core_status = access_addr == 12'h100;
  wire hit_discard_count = access_addr == 12'h101;
  wire hit_burst_count = access_addr == 12'h102;
  wire hit_peak = access_addr[11:5] == 7'h60;
  wire hit_ref = access_addr[11:9] == 3'b010;
  wire hit_twiddle = access_addr[11:9] == 3'b100;
  wire hit_register = hit_core_status | hit_discard_count | hit_burst_count | hit_peak;
  wire hit_table = hit_ref | hit_twiddle;
  wire stopped_idle = ~running_reg & ~checking & units_idle;

  wire decoding = access_state == ACCESS_DECODE;
  wire table_granted = decoding & hit_table & stopped_idle;
  assign table_refused = decoding & hit_table & ~stopped_idle;

  reg [31:0] register_rdata;

  always @(*) begin
    case (1'b1)
      hit_core_status:
        register_rdata = {27'd0, table_error_flag, config_error_flag, chain_error_flag, units_idle, running_reg};
      hit_discard_count:
        register_rdata = {16'd0, discard_count};
      hit_burst_count:
        register_rdata = {16'd0, burst_count};
      hit_peak:
        register_rdata = peak_rdata;
      default:
        register_rdata = 32'd0;
    endcase
  end

  wire [31:0] table_rdata = hit_twiddle ? twd_rdata0 : (access_addr[8] ? ref1_rdata0 : ref0_rdata0);

  // Run the access
  wire req_take = (access_state == ACCESS_IDLE) & req_sync & req_armed;
  wire decode_answer = decoding & ~table_granted;
  wire write_answer = (access_state == ACCESS_MEMORY) & memory_write;
  wire read_answer = access_state == ACCESS_READ;
  wire ack_load = decode_answer | write_answer | read_answer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_reg <= 1'b0;
      ref_enable <= 2'b00;
      twd_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      ref_enable <= {2{table_granted & hit_ref}} & {access_addr[8], ~access_addr[8]};
      twd_enable <= table_granted & hit_twiddle;
      if (table_granted)
        memory_write <= access_write;

      case (access_state)
        ACCESS_IDLE:
          if (req_take)
            access_state <= ACCESS_DECODE;
        ACCESS_DECODE:
          if (table_granted)
            access_state <= ACCESS_MEMORY;
          else
            access_state <= ACCESS_ACK;
        ACCESS_MEMORY:
          if (memory_write)
            access_state <= ACCESS_ACK;
          else
            access_state <= ACCESS_WAIT;
        ACCESS_WAIT:
          access_state <= ACCESS_READ;
        ACCESS_READ:
          access_state <= ACCESS_ACK;
        ACCESS_ACK:
          if (!req_sync)
            access_state <= ACCESS_IDLE;
        default:
          access_state <= ACCESS_IDLE;
      endcase

      // Raise ack only while the request still stands, so that a request
      // dropped by a ring reset ends without an ack pulse.
      if (ack_load && req_sync)
        ack_reg <= 1'b1;
      else if (!req_sync)
        ack_reg <= 1'b0;
    end
  end

  // Gate the register bank
  wire bank_load = capture | req_take | ack_load;
  wire bank_clk;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(bank_load),
    .test_enable(test_en),
    .gclk(bank_clk)
  );

  // Capture the configuration at start
  always @(posedge bank_clk) begin
    if (capture) begin
      burst_len_reg <= cfg_burst_len_ring;
      win_offset_reg <= cfg_win_offset_ring;
      ref_sel_reg <= cfg_mode_ring[1:0];
      corr_shift_reg <= cfg_mode_ring[7:4];
      avg_shift_reg <= cfg_mode_ring[10:8];
      aligned_reg <= cfg_mode_ring[12];
    end
  end

  wire [5:0] unused_mode_bits = {cfg_mode_ring[15:13], cfg_mode_ring[11], cfg_mode_ring[3:2]};

  // Copy the request
  always @(posedge bank_clk) begin
    if (req_take) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Hold the answer
  always @(posedge bank_clk) begin
    if (decode_answer) begin
      ack_rdata_reg <= (hit_register && !access_write) ? register_rdata : 32'd0;
      ack_error_reg <= ~hit_register | access_write;
    end else if (write_answer) begin
      ack_rdata_reg <= 32'd0;
      ack_error_reg <= 1'b0;
    end else if (read_answer) begin
      ack_rdata_reg <= table_rdata;
      ack_error_reg <= 1'b0;
    end
  end

  assign ack = ack_reg;
  assign ack_rdata = ack_rdata_reg;
  assign ack_error = ack_error_reg;
  assign core_idle_out = idle_level;
  assign core_in_reset = reset_level;

  assign running = running_reg;
  assign start = start_reg;
  assign start_search = start_search_reg;
  assign burst_len = burst_len_reg;
  assign win_offset = win_offset_reg;
  assign ref_sel = ref_sel_reg;
  assign corr_shift = corr_shift_reg;
  assign avg_shift = avg_shift_reg;
  assign clear = clear_pulse;

  assign ref_en0 = ref_enable;
  assign ref_we0 = memory_write;
  assign ref_addr0 = access_addr[7:0];
  assign ref_wdata0 = access_wdata;
  assign twd_en0 = twd_enable;
  assign twd_we0 = memory_write;
  assign twd_addr0 = access_addr[8:0];
  assign twd_wdata0 = access_wdata;
  assign peak_addr = access_addr[4:0];

endmodule
