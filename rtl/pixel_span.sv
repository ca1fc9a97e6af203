// Span-buffer pipeline: read, two blend stages and write-back, with the output word queue.
module pixel_span (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        abort,

  // DRAWING STATE
  input  logic [15:0] color,
  input  logic [7:0]  color_alpha,
  input  logic [7:0]  global_alpha,

  // WORD REQUESTS
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic        issue_write_back,   // blend the color into one pixel and write it back
  input  logic [8:0]  issue_address,
  input  logic [1:0]  issue_mask,         // pixels blended, or pixels to be written to memory
  input  logic [7:0]  issue_coverage,
  input  logic [31:0] issue_source,       // two ARGB4444 source pixels
  input  logic        issue_pass,         // send the destination on unchanged

  // DESTINATION FILL
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [8:0]  fill_address,
  input  logic [31:0] fill_data,

  // SPAN BUFFER
  output logic        span_write_enable,
  output logic [8:0]  span_write_address,
  output logic [31:0] span_write_data,
  output logic [31:0] span_write_mask,
  output logic        span_read_enable,
  output logic [8:0]  span_read_address,
  input  logic [31:0] span_read_data,

  // OUTPUT BEATS
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_strobe,
  output logic        idle
);

  localparam int QUEUE = 4;

  // STAGES
  // Stage a holds the read address, b the macro read, c the read data and d
  // the first blend stage. Write-back registers follow d. One blend lane
  // serves both pixels of an output word in two cycles: the word is read
  // once, and its second pixel follows it down the pipeline without a read.
  logic        a_valid;
  logic        a_write_back;
  logic        a_second;                  // second pixel of an output word
  logic [1:0]  a_mask;
  logic [15:0] a_source;
  logic [7:0]  a_factor;
  logic        a_pass;
  logic        b_valid;
  logic        b_write_back;
  logic        b_second;
  logic [8:0]  b_address;
  logic [1:0]  b_mask;
  logic [15:0] b_source;
  logic [15:0] b_product;
  logic        b_pass;
  logic        c_valid;
  logic        c_write_back;
  logic        c_second;
  logic [8:0]  c_address;
  logic [1:0]  c_mask;
  logic [15:0] c_source;
  logic [7:0]  c_alpha;
  logic [31:0] c_data;
  logic [15:0] c_high;                    // upper pixel of the word read a cycle earlier
  logic        d_valid;
  logic        d_write_back;
  logic        d_second;
  logic [8:0]  d_address;
  logic [1:0]  d_mask;
  logic [15:0] d_low;                     // first result of an output word

  // SECOND PIXEL
  logic        second_pending;
  logic [15:0] second_source;
  logic        second_pass;

  // HAZARD
  // A read of a pixel that an earlier request will still write back waits
  // until the write has reached the macro, so every blend sees the last result.
  logic        hazard;
  logic [2:0]  outbound;
  logic [2:0]  queued;
  logic        credit;

  always_comb begin
    hazard = 1'b0;
    if (a_valid && a_write_back && span_read_address == issue_address && (a_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (b_valid && b_write_back && b_address == issue_address && (b_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (c_valid && c_write_back && c_address == issue_address && (c_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
    if (d_valid && d_write_back && d_address == issue_address && (d_mask & issue_mask) != 2'b00) begin
      hazard = 1'b1;
    end
  end

  assign outbound = {2'b00, second_pending} + {2'b00, a_valid & a_second} + {2'b00, b_valid & b_second}
                  + {2'b00, c_valid & c_second} + {2'b00, d_valid & d_second};
  assign credit = (outbound + queued) < 3'(QUEUE);
  assign issue_ready = ~second_pending & ~hazard & (issue_write_back | credit);

  // STAGE A
  logic issue_take;

  assign issue_take = issue_valid & issue_ready;

  always_ff @(posedge clock) begin
    if (second_pending) begin
      a_write_back <= 1'b0;
      a_second <= 1'b1;
      a_source <= second_source;
      a_pass <= second_pass;
      a_factor <= {second_source[15:12], second_source[15:12]};
    end else begin
      a_write_back <= issue_write_back;
      a_second <= 1'b0;
      a_mask <= issue_mask;
      a_source <= issue_source[15:0];
      a_pass <= issue_pass;
      a_factor <= issue_write_back ? issue_coverage : {issue_source[15:12], issue_source[15:12]};
    end
    if (issue_take) begin
      second_source <= issue_source[31:16];
      second_pass <= issue_pass;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_valid <= 1'b0;
      second_pending <= 1'b0;
      span_read_enable <= 1'b0;
      span_read_address <= '0;
    end else begin
      a_valid <= (issue_take | second_pending) & ~abort;
      second_pending <= issue_take & ~issue_write_back & ~abort;
      span_read_enable <= issue_take & ~abort;
      if (issue_take) begin
        span_read_address <= issue_address;
      end
    end
  end

  // STAGE B
  logic [7:0] scale;

  assign scale = a_write_back ? color_alpha : global_alpha;

  always_ff @(posedge clock) begin
    b_write_back <= a_write_back;
    b_second <= a_second;
    b_address <= span_read_address;
    b_mask <= a_mask;
    b_source <= a_source;
    b_pass <= a_pass;
    b_product <= a_factor * scale;
  end

  // STAGE C
  // The read data goes straight into c_data with no logic ahead of it.
  logic [16:0] alpha_rounded;
  logic [16:0] alpha_folded;

  assign alpha_rounded = {1'b0, b_product} + 17'd128;
  assign alpha_folded = alpha_rounded + {8'd0, alpha_rounded[16:8]};

  always_ff @(posedge clock) begin
    c_data <= span_read_data;
    c_high <= c_data[31:16];
    c_write_back <= b_write_back;
    c_second <= b_second;
    c_address <= b_address;
    c_mask <= b_mask;
    c_source <= b_source;
    c_alpha <= b_pass ? 8'd0 : alpha_folded[15:8];
  end

  // STAGE D
  logic [23:0] lane_source;
  logic [15:0] lane_destination;
  logic [15:0] lane_result;

  assign lane_source = c_write_back ? {color[15:11], color[15:13], color[10:5], color[10:9], color[4:0], color[4:2]}
                                    : {{2{c_source[11:8]}}, {2{c_source[7:4]}}, {2{c_source[3:0]}}};
  assign lane_destination = c_second ? c_high : ((c_write_back & c_mask[1]) ? c_data[31:16] : c_data[15:0]);

  pixel_blend u_blend (
    .clock,
    .source (lane_source),
    .destination (lane_destination),
    .alpha (c_alpha),
    .result (lane_result)
  );

  always_ff @(posedge clock) begin
    d_write_back <= c_write_back;
    d_second <= c_second;
    d_address <= c_address;
    d_mask <= c_mask;
    if (d_valid && !d_write_back && !d_second) begin
      d_low <= lane_result;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~abort;
      c_valid <= b_valid & ~abort;
      d_valid <= c_valid & ~abort;
    end
  end

  // WRITE-BACK AND FILL
  // One mask register drives each half of the macro's bit mask.
  logic       write_back;
  logic [1:0] write_mask;

  assign write_back = d_valid & d_write_back;
  assign span_write_mask = {{16{write_mask[1]}}, {16{write_mask[0]}}};
  assign fill_ready = ~write_back;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      span_write_enable <= 1'b0;
      span_write_address <= '0;
      span_write_data <= '0;
      write_mask <= '0;
    end else begin
      span_write_enable <= write_back | fill_valid;
      if (write_back) begin
        span_write_address <= d_address;
        span_write_data <= {lane_result, lane_result};
        write_mask <= d_mask;
      end else if (fill_valid) begin
        span_write_address <= fill_address;
        span_write_data <= fill_data;
        write_mask <= 2'b11;
      end
    end
  end

  // OUTPUT QUEUE
  // Words leave in pairs, one beat at a time.
  logic [33:0] queue [QUEUE];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = d_valid & d_second;
  assign queue_pop = beat_valid & beat_ready;
  assign beat_valid = (queued >= 3'd2);
  assign beat_data = {queue[queue_read + 2'd1][31:0], queue[queue_read][31:0]};
  assign beat_strobe = {queue[queue_read + 2'd1][33:32], queue[queue_read][33:32]};
  assign idle = ~second_pending & ~a_valid & ~b_valid & ~c_valid & ~d_valid & (queued == 3'd0);

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue[queue_write] <= {d_mask, lane_result, d_low};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queued <= '0;
    end else if (abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queued <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd2;
      end
      queued <= queued + 3'(queue_push) - (queue_pop ? 3'd2 : 3'd0);
    end
  end

endmodule
