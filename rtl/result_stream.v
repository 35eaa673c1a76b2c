// Result queue and streamer

module result_stream (
  input clk,
  input rst_n,
  input test_en,
  input alloc_valid,
  input [4:0] alloc_chain,
  output [31:0] res_chain_busy,
  input cor_valid,
  input [4:0] cor_chain,
  input [3:0] cor_group,
  input [31:0] cor_word,
  output res_en0,
  output res_we0,
  output [8:0] res_addr0,
  output [31:0] res_wdata0,
  output res_en1,
  output [8:0] res_addr1,
  input [31:0] res_rdata1,
  output res_valid,
  input res_ready,
  output [31:0] res_data,
  output [8:0] res_index,
  output idle
);

  reg [31:0] busy;
  reg [5:0] queue_count;
  reg [4:0] queue_head;
  reg [4:0] queue_tail;
  reg streaming;
  reg [3:0] stream_group;
  reg [4:0] stream_chain;
  reg read_valid1;
  reg read_valid2;
  reg [8:0] read_index1;
  reg [8:0] read_index2;
  reg [3:0] out_valid;
  reg [31:0] out_data [0:3];
  reg [8:0] out_index [0:3];
  wire gclk;

  wire queue_empty = queue_count == 6'd0;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(alloc_valid | cor_valid | ~queue_empty | streaming | read_valid1 | read_valid2 | out_valid[0]),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Write result words into their slots
  assign res_en0 = cor_valid;
  assign res_we0 = cor_valid;
  assign res_addr0 = {cor_chain, cor_group};
  assign res_wdata0 = cor_word;

  // Count free places in the output buffer
  // Count reads in flight as taken. Four entries cover the two-cycle read latency and the
  // one-cycle lag of the count at full rate.
  wire [2:0] held = {2'b00, out_valid[0]} + {2'b00, out_valid[1]} + {2'b00, out_valid[2]}
                  + {2'b00, out_valid[3]} + {2'b00, read_valid1} + {2'b00, read_valid2};
  wire issue = streaming & (held < 3'd4);
  wire pop = out_valid[0] & res_ready;
  wire last_sent = pop & (out_index[0][3:0] == 4'd15);

  // Queue chains whose last group is written
  // Treat group 15 as the end of a chain, because groups leave the CORDIC in order.
  reg [4:0] completed [0:31];

  wire push = cor_valid & (cor_group == 4'd15);
  wire load_chain = (~streaming | (issue & (stream_group == 4'd15))) & ~queue_empty;
  wire [4:0] head_chain = completed[queue_head];

  always @(posedge gclk) begin
    if (push) begin
      completed[queue_tail] <= cor_chain;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 6'd0;
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (load_chain) begin
        queue_head <= queue_head + 5'd1;
      end
      if (push & ~load_chain) begin
        queue_count <= queue_count + 6'd1;
      end else if (~push & load_chain) begin
        queue_count <= queue_count - 6'd1;
      end
    end
  end

  // Mark chains busy from allocation to their last word sent
  wire [31:0] alloc_mask = alloc_valid ? (32'd1 << alloc_chain) : 32'd0;
  wire [31:0] sent_mask = last_sent ? (32'd1 << out_index[0][8:4]) : 32'd0;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 32'd0;
    end else begin
      busy <= (busy | alloc_mask) & ~sent_mask;
    end
  end

  // Read slots of the current chain in group order
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_group <= 4'd0;
    end else begin
      if (load_chain) begin
        streaming <= 1'b1;
      end else if (issue & (stream_group == 4'd15)) begin
        streaming <= 1'b0;
      end
      if (issue) begin
        stream_group <= stream_group + 4'd1;
      end
    end
  end

  always @(posedge gclk) begin
    if (load_chain) begin
      stream_chain <= head_chain;
    end
  end

  assign res_en1 = issue;
  assign res_addr1 = {stream_chain, stream_group};

  // Follow reads through the memory latency
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= issue;
      read_valid2 <= read_valid1;
    end
  end

  always @(posedge gclk) begin
    read_index1 <= {stream_chain, stream_group};
    read_index2 <= read_index1;
  end

  // Shift the output buffer and fill the first free entry
  wire [3:0] kept_valid = pop ? {1'b0, out_valid[3:1]} : out_valid;
  wire [3:0] free_slot = ~kept_valid & {kept_valid[2:0], 1'b1};
  wire [3:0] fill = read_valid2 ? free_slot : 4'd0;
  integer j;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= kept_valid | fill;
    end
  end

  always @(posedge gclk) begin
    for (j = 0; j < 3; j = j + 1) begin
      if (fill[j]) begin
        out_data[j] <= res_rdata1;
        out_index[j] <= read_index2;
      end else if (pop) begin
        out_data[j] <= out_data[j + 1];
        out_index[j] <= out_index[j + 1];
      end
    end
    if (fill[3]) begin
      out_data[3] <= res_rdata1;
      out_index[3] <= read_index2;
    end
  end

  assign res_chain_busy = busy;
  assign res_valid = out_valid[0];
  assign res_data = out_data[0];
  assign res_index = out_index[0];
  assign idle = (busy == 32'd0) & queue_empty & ~streaming & ~read_valid1 & ~read_valid2 & ~out_valid[0];

endmodule
