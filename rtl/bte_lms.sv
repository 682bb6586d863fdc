module bte_lms (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         cap_rd_req,
  output logic [2:0]   cap_rd_slot,
  output logic [5:0]   cap_rd_word,
  input  logic         cap_rd_grant,
  input  logic [47:0]  cap_rd_data,
  input  logic         blk_valid,
  input  logic [2:0]   blk_slot,
  input  logic [4:0]   blk_term,
  input  logic [15:0]  blk_stamp,
  input  logic         blk_aged,
  input  logic [15:0]  cycle_count,
  output logic         blk_take,
  output logic         slot_free,
  input  logic [255:0] pattern,
  input  logic [4:0]   mu_shift,
  output logic         wb_req,
  input  logic         wb_grant,
  output logic         rt_wr_valid,
  output logic [7:0]   rt_wr_addr,
  output logic [63:0]  rt_wr_data,
  output logic         wb_done,
  output logic [4:0]   wb_term,
  output logic [15:0]  wb_stamp,
  output logic         wb_aged,
  output logic [31:0]  tap_valid,
  output logic         busy
);

  localparam int FIFO_DEPTH = 6;
  localparam int PASSES = 128;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PRIME,
    RUN,
    WRITE_REQUEST,
    WRITE_BACK,
    FINISH
  } state_t;

  // radix-4 booth product of a signed multiplicand of the given width and a
  // signed 12-bit multiplier, plus a constant, as sum and carry rows modulo 2^42
  function automatic logic [83:0] booth_product(
    input logic [23:0] multiplicand,
    input logic [11:0] multiplier,
    input int          width,
    input logic [41:0] addend
  );
    logic [6:0][41:0] rows;
    logic [41:0] negates;
    logic [24:0] selected;
    logic [41:0] sum_low;
    logic [41:0] carry_low;
    logic [41:0] sum_high;
    logic [41:0] carry_high;
    logic [41:0] sum_middle;
    logic [41:0] carry_middle;
    logic [41:0] sum_next;
    logic [41:0] carry_next;
    logic [41:0] sum_out;
    logic [41:0] carry_out;
    logic high;
    logic middle;
    logic low;
    logic single;
    logic double;

    negates = '0;
    for (int digit = 0; digit < 6; digit++) begin
      high = multiplier[2*digit+1];
      middle = multiplier[2*digit];
      low = (digit == 0) ? 1'b0 : multiplier[2*digit-1];
      single = middle ^ low;
      double = (high & ~middle & ~low) | (~high & middle & low);
      selected = '0;
      for (int bit_index = 0; bit_index <= width; bit_index++) begin
        if (bit_index == 0)
          selected[bit_index] = single & multiplicand[0];
        else if (bit_index < width)
          selected[bit_index] = (single & multiplicand[bit_index]) | (double & multiplicand[bit_index-1]);
        else
          selected[bit_index] = (single | double) & multiplicand[width-1];
        selected[bit_index] = selected[bit_index] ^ high;
      end
      // sign bit inverted, the constant row removes the offset
      selected[width] = ~selected[width];
      rows[digit] = 42'(selected) << (2 * digit);
      negates[2*digit] = high;
    end
    rows[6] = negates | addend | (42'(0) - (42'(1365) << width));

    sum_low = rows[0] ^ rows[1] ^ rows[2];
    carry_low = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_high = rows[3] ^ rows[4] ^ rows[5];
    carry_high = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

    sum_middle = sum_low ^ carry_low ^ rows[6];
    carry_middle = ((sum_low & carry_low) | (sum_low & rows[6]) | (carry_low & rows[6])) << 1;

    sum_next = sum_high ^ carry_high ^ sum_middle;
    carry_next = ((sum_high & carry_high) | (sum_high & sum_middle) | (carry_high & sum_middle)) << 1;

    sum_out = sum_next ^ carry_next ^ carry_middle;
    carry_out = ((sum_next & carry_next) | (sum_next & carry_middle) | (carry_next & carry_middle)) << 1;
    return {carry_out, sum_out};
  endfunction

  // full-adder row with a free bit entering the carry lsb
  function automatic logic [43:0] compress(
    input logic [21:0] first,
    input logic [21:0] second,
    input logic [21:0] third,
    input logic        carry_in
  );
    logic [21:0] sum;
    logic [21:0] majority;
    sum = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[20:0], carry_in, sum};
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [29:0] value);
    if (value > 30'sd8388607)
      return 24'h7fffff;
    else if (value < -30'sd8388608)
      return 24'h800000;
    else
      return value[23:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767)
      return 16'h7fff;
    else if (value < -23'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  function automatic logic [15:0] round_tap(input logic [23:0] tap);
    logic signed [16:0] rounded;
    rounded = 17'($signed(tap[23:8])) + 17'(tap[7]);
    if (rounded > 17'sd32767)
      return 16'h7fff;
    else
      return rounded[15:0];
  endfunction

  state_t state;

  logic [4:0]  term;
  logic [2:0]  capture_slot;
  logic [15:0] stamp;
  logic        stamp_aged;
  logic [4:0]  shift;
  logic        unit_start;

  logic [3:0]  load_issued;
  logic [3:0]  load_count;
  logic [1:0]  load_return;
  logic [47:0] taps_i_rdata;
  logic [47:0] taps_q_rdata;
  logic [2:0]  load_pair_index;
  logic [95:0] load_pair;

  logic [6:0]  read_word;
  logic        read_grant;
  logic [1:0]  read_inflight;
  logic [1:0]  read_last;

  logic [FIFO_DEPTH-1:0][47:0] fifo_word;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        half;
  logic [47:0] fifo_head;
  logic [23:0] head_symbol;

  logic [3:0]  preload_count;
  logic        preload_take;
  logic        symbol_due;
  logic        hold;
  logic        advance;
  logic        take_symbol;
  logic        window_step;

  logic [2:0]  slot;
  logic [7:0]  pass;
  logic [2:0]  write_pair;

  logic        ring_step;
  logic        pipe_step;
  logic        ring_clock;
  logic        window_clock;
  logic        pipe_clock;
  logic        error_clock;
  logic        boundary_clock;
  logic        take_clock;
  logic        output_clock;

  logic [7:0][95:0]  ring;
  logic [17:0][23:0] window;
  logic [2:0]  select;
  logic [47:0] filter_x;
  logic [47:0] update_x;

  logic [7:0][14:0] filter_sum;
  logic [7:0][15:0] filter_carry;
  logic [7:0]       filter_round;
  logic [7:0][21:0] lane_sum;
  logic [7:0][21:0] lane_carry;
  logic [35:0] part_i;
  logic [35:0] part_q;
  logic [21:0] accumulator_i;
  logic [21:0] accumulator_q;
  logic [1:0]  desired;
  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [15:0] applied_i;
  logic [15:0] applied_q;

  logic [7:0][18:0] update_sum;
  logic [7:0][19:0] update_carry;
  logic [7:0][7:0]  update_low;
  logic [7:0]       update_low_carry;
  logic [7:0][28:0] update_term;
  logic [3:0][12:0] update_high_sum;
  logic [3:0][13:0] update_high_carry;
  logic [3:0]       update_middle_carry;
  logic [3:0][12:0] high_sum;
  logic [3:0][13:0] high_carry;
  logic [3:0]       middle_carry;
  logic [95:0] partial_pair;
  logic [95:0] updated_pair;

  // sequencer
  assign blk_take = (state == IDLE) && blk_valid;
  assign busy = (state != IDLE);
  assign wb_req = (state == WRITE_REQUEST);
  assign wb_term = term;
  assign wb_stamp = stamp;
  assign wb_aged = stamp_aged;

  assign symbol_due = (state == RUN) && (slot == 3'd6) && (pass <= 8'(PASSES - 10));
  assign hold = symbol_due && (fifo_count == 3'd0);
  assign advance = (state == RUN) && !hold;
  assign preload_take = (state == LOAD) && (preload_count != 4'd9) && (fifo_count != 3'd0);
  assign take_symbol = preload_take || (advance && symbol_due);
  assign window_step = preload_take || (advance && (slot == 3'd6));
  assign pipe_step = (state == PRIME) || advance;
  assign ring_step = load_return[1] || advance || (state == WRITE_BACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 3'd0;
      pass <= 8'd0;
      write_pair <= 3'd0;
      wb_done <= 1'b0;
      tap_valid <= '0;
    end else begin
      wb_done <= 1'b0;
      case (state)
        IDLE: begin
          if (blk_valid)
            state <= LOAD;
        end
        LOAD: begin
          if ((load_count == 4'd8) && (preload_count == 4'd9) && (fifo_count == 3'(FIFO_DEPTH)))
            state <= PRIME;
        end
        PRIME: begin
          state <= RUN;
          slot <= 3'd0;
          pass <= 8'd0;
        end
        RUN: begin
          if (advance) begin
            slot <= slot + 3'd1;
            if (slot == 3'd7) begin
              pass <= pass + 8'd1;
              if (pass == 8'(PASSES))
                state <= WRITE_REQUEST;
            end
          end
        end
        WRITE_REQUEST: begin
          write_pair <= 3'd0;
          if (wb_grant)
            state <= WRITE_BACK;
        end
        WRITE_BACK: begin
          write_pair <= write_pair + 3'd1;
          if (write_pair == 3'd7)
            state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          wb_done <= 1'b1;
          tap_valid[term] <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // block parameters
  bte_clock_gate take_gate (
    .clk       (clk),
    .enable    (blk_take),
    .scan_en   (scan_en),
    .gated_clk (take_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      capture_slot <= '0;
      stamp <= '0;
      shift <= '0;
      unit_start <= 1'b0;
    end else begin
      term <= blk_term;
      capture_slot <= blk_slot;
      stamp <= blk_stamp;
      shift <= mu_shift;
      unit_start <= !tap_valid[blk_term];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stamp_aged <= 1'b0;
    else if (blk_take)
      stamp_aged <= blk_aged || (cycle_count[15:12] == blk_stamp[15:12] + 4'd2);
    else if (cycle_count[15:12] == stamp[15:12] + 4'd2)
      stamp_aged <= 1'b1;
  end

  // working taps, read from pair 1 round to pair 0 to leave pair 0 at the ring head
  bte_sram_256x48 taps_i (
    .clk   (clk),
    .en    (((state == LOAD) && (load_issued != 4'd8) && !unit_start) || (state == WRITE_BACK)),
    .write (state == WRITE_BACK),
    .addr  ((state == WRITE_BACK) ? {term, write_pair} : {term, load_issued[2:0] + 3'd1}),
    .wdata ({ring[0][71:48], ring[0][23:0]}),
    .rdata (taps_i_rdata)
  );

  bte_sram_256x48 taps_q (
    .clk   (clk),
    .en    (((state == LOAD) && (load_issued != 4'd8) && !unit_start) || (state == WRITE_BACK)),
    .write (state == WRITE_BACK),
    .addr  ((state == WRITE_BACK) ? {term, write_pair} : {term, load_issued[2:0] + 3'd1}),
    .wdata ({ring[0][95:72], ring[0][47:24]}),
    .rdata (taps_q_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_issued <= '0;
      load_count <= '0;
      load_return <= '0;
    end else begin
      load_return <= {load_return[0], (state == LOAD) && (load_issued != 4'd8)};
      if (blk_take) begin
        load_issued <= '0;
        load_count <= '0;
      end else begin
        if ((state == LOAD) && (load_issued != 4'd8))
          load_issued <= load_issued + 4'd1;
        if (load_return[1])
          load_count <= load_count + 4'd1;
      end
    end
  end

  // unit centre tap when the terminal has no taps yet
  assign load_pair_index = load_count[2:0] + 3'd1;

  always_comb begin
    if (!unit_start)
      load_pair = {taps_q_rdata[47:24], taps_i_rdata[47:24], taps_q_rdata[23:0], taps_i_rdata[23:0]};
    else if (load_pair_index == 3'd4)
      load_pair = {72'd0, 24'h100000};
    else
      load_pair = '0;
  end

  // capture reads, at most six words ahead
  assign cap_rd_req = ((state == LOAD) || (state == PRIME) || (state == RUN)) && !read_word[6]
                      && ((3'(fifo_count) + 3'(read_inflight[0]) + 3'(read_inflight[1])) < 3'(FIFO_DEPTH));
  assign cap_rd_slot = capture_slot;
  assign cap_rd_word = read_word[5:0];
  assign read_grant = cap_rd_req && cap_rd_grant;
  assign slot_free = read_last[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_inflight <= '0;
      read_last <= '0;
    end else begin
      read_inflight <= {read_inflight[0], read_grant};
      read_last <= {read_last[0], read_grant && (read_word[5:0] == 6'd63)};
      if (blk_take)
        read_word <= '0;
      else if (read_grant)
        read_word <= read_word + 7'd1;
    end
  end

  // read-ahead buffer
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo_entry
    logic        entry_clock;
    logic [47:0] stored;

    bte_clock_gate entry_gate (
      .clk       (clk),
      .enable    (read_inflight[1] && (write_pointer == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= cap_rd_data;
    end

    assign fifo_word[entry] = stored;
  end

  assign fifo_head = fifo_word[read_pointer];
  assign head_symbol = half ? fifo_head[47:24] : fifo_head[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      half <= 1'b0;
      preload_count <= '0;
    end else begin
      if (read_inflight[1])
        write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (take_symbol) begin
        half <= !half;
        if (half)
          read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 3'(read_inflight[1]) - 3'(take_symbol && half);
      if (blk_take)
        preload_count <= '0;
      else if (preload_take)
        preload_count <= preload_count + 4'd1;
    end
  end

  // symbol window, window[j] = x[n+8-j] in pass n
  bte_clock_gate window_gate (
    .clk       (clk),
    .enable    (window_step),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  // the nine newest entries must be zero when a retrain starts, and the zero
  // shifts at the end of each retrain leave them so
  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n)
      window <= '0;
    else
      window <= {window[16:0], take_symbol ? head_symbol : 24'd0};
  end

  // tap ring, pair p at position (slot - p) mod 8 during a pass
  bte_clock_gate ring_gate (
    .clk       (clk),
    .enable    (ring_step),
    .scan_en   (scan_en),
    .gated_clk (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring[0] <= (state == LOAD) ? load_pair : ring[7];
    ring[1] <= ring[0];
    ring[2] <= ring[1];
    ring[3] <= partial_pair;
    ring[4] <= updated_pair;
    ring[5] <= ring[4];
    ring[6] <= ring[5];
    ring[7] <= ring[6];
  end

  // operand select
  bte_clock_gate pipe_gate (
    .clk       (clk),
    .enable    (pipe_step),
    .scan_en   (scan_en),
    .gated_clk (pipe_clock)
  );

  assign select = (state == PRIME) ? 3'd0 : slot + 3'd1;

  // reset because the first products use them against a zero error
  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_x <= '0;
      update_x <= '0;
    end else begin
      filter_x <= {window[2*select+1], window[2*select]};
      update_x <= {window[2*select+3], window[2*select+2]};
    end
  end

  // filter products, rounded by 2^19 in the constant row. Above bit 34 the
  // constant row fixes the sum to ones and the carry to zeros, so those bits
  // are not held.
  always_ff @(posedge pipe_clock) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [23:0] tap;
      logic [11:0] symbol;
      logic [83:0] product;
      logic [20:0] low_sum;
      case (lane % 4)
        0: tap = ring[0][48*(lane/4)+:24];
        1: tap = ring[0][48*(lane/4)+24+:24];
        2: tap = ring[0][48*(lane/4)+:24];
        default: tap = ring[0][48*(lane/4)+24+:24];
      endcase
      case (lane % 4)
        0: symbol = filter_x[24*(lane/4)+:12];
        1: symbol = filter_x[24*(lane/4)+12+:12];
        2: symbol = filter_x[24*(lane/4)+12+:12];
        default: symbol = filter_x[24*(lane/4)+:12];
      endcase
      product = booth_product(tap, symbol, 24, 42'd1 << 19);
      low_sum = {1'b0, product[19:0]} + {1'b0, product[61:42]};
      filter_sum[lane] <= product[34:20];
      filter_carry[lane] <= product[77:62];
      filter_round[lane] <= low_sum[20];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = {7'h7f, filter_sum[lane]};
      lane_carry[lane] = {6'd0, filter_carry[lane]};
    end
  end

  // filter partial sums, y_i = p0 - p1 + p4 - p5 and y_q = p2 + p3 + p6 + p7,
  // where the two ones injected last complete the negations. The sum's bits 18
  // to 21 are always ones and the top three carries zeros, so only the low 18
  // bits of each are held.
  always_ff @(posedge pipe_clock) begin
    logic [43:0] first;
    logic [43:0] second;
    logic [43:0] third;
    logic [43:0] fourth;
    logic [43:0] fifth;
    logic [43:0] last;

    first = compress(lane_sum[0], lane_carry[0], lane_sum[4], filter_round[0]);
    second = compress(lane_carry[4], ~lane_sum[1], ~lane_carry[1], filter_round[4]);
    third = compress(first[21:0], first[43:22], second[21:0], !filter_round[1]);
    fourth = compress(second[43:22], ~lane_sum[5], ~lane_carry[5], !filter_round[5]);
    fifth = compress(third[21:0], third[43:22], fourth[21:0], 1'b1);
    last = compress(fifth[21:0], fifth[43:22], fourth[43:22], 1'b1);
    part_i <= {last[40:23], last[17:0]};

    first = compress(lane_sum[2], lane_carry[2], lane_sum[3], filter_round[2]);
    second = compress(lane_carry[3], lane_sum[6], lane_carry[6], filter_round[3]);
    third = compress(first[21:0], first[43:22], second[21:0], filter_round[6]);
    fourth = compress(second[43:22], lane_sum[7], lane_carry[7], filter_round[7]);
    fifth = compress(third[21:0], third[43:22], fourth[21:0], 1'b0);
    last = compress(fifth[21:0], fifth[43:22], fourth[43:22], 1'b0);
    part_q <= {last[40:23], last[17:0]};
  end

  // accumulation over the eight pairs of a pass
  always_ff @(posedge pipe_clock) begin
    logic [21:0] base_i;
    logic [21:0] base_q;
    base_i = (slot == 3'd2) ? 22'd0 : accumulator_i;
    base_q = (slot == 3'd2) ? 22'd0 : accumulator_q;
    accumulator_i <= base_i + {4'hf, part_i[17:0]} + {3'd0, part_i[35:18], 1'b1};
    accumulator_q <= base_q + {4'hf, part_q[17:0]} + {3'd0, part_q[35:18], 1'b0};
  end

  // error of the pass just completed
  bte_clock_gate error_gate (
    .clk       (clk),
    .enable    (advance && (slot == 3'd2)),
    .scan_en   (scan_en),
    .gated_clk (error_clock)
  );

  always_ff @(posedge error_clock) begin
    logic signed [22:0] reference_i;
    logic signed [22:0] reference_q;
    reference_i = desired[0] ? -23'sd1024 : 23'sd1024;
    reference_q = desired[1] ? -23'sd1024 : 23'sd1024;
    error_i <= saturate16(reference_i - 23'($signed(accumulator_i)));
    error_q <= saturate16(reference_q - 23'($signed(accumulator_q)));
  end

  // pass boundary, e[n-2] applied in pass n
  bte_clock_gate boundary_gate (
    .clk       (clk),
    .enable    (advance && (slot == 3'd7)),
    .scan_en   (scan_en),
    .gated_clk (boundary_clock)
  );

  always_ff @(posedge boundary_clock or negedge rst_n) begin
    if (!rst_n) begin
      applied_i <= '0;
      applied_q <= '0;
      desired <= '0;
    end else begin
      desired <= pattern[2*pass[6:0]+:2];
      if ((pass >= 8'd1) && (pass <= 8'(PASSES - 2))) begin
        applied_i <= error_i;
        applied_q <= error_q;
      end else begin
        applied_i <= '0;
        applied_q <= '0;
      end
    end
  end

  // update products. Bit 27 of the sum row is always one. It is folded into
  // the carry row as an inverted top bit, so that the reset state still reads
  // as a zero product.
  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_sum <= '0;
      update_carry <= '0;
      update_low <= '0;
      update_low_carry <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [15:0] error;
        logic [11:0] symbol;
        logic [83:0] product;
        logic [8:0]  low;
        case (lane % 4)
          0: error = applied_i;
          1: error = applied_q;
          2: error = applied_q;
          default: error = applied_i;
        endcase
        case (lane % 4)
          0: symbol = update_x[24*(lane/4)+:12];
          1: symbol = update_x[24*(lane/4)+12+:12];
          2: symbol = update_x[24*(lane/4)+:12];
          default: symbol = update_x[24*(lane/4)+12+:12];
        endcase
        product = booth_product({8'd0, error}, symbol, 16, 42'd0);
        low = {1'b0, product[7:0]} + {1'b0, product[49:42]};
        update_low[lane] <= low[7:0];
        update_low_carry[lane] <= low[8];
        update_sum[lane] <= product[26:8];
        update_carry[lane] <= product[69:50] ^ 20'h80000;
      end
    end
  end

  // step size: t = 2v >>> s, so that rn(v, s) = (t >>> 1) + t[0]
  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_term <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [19:0] high;
        high = 20'(update_sum[lane]) + update_carry[lane] + 20'(update_low_carry[lane]);
        update_term[lane] <= $signed({high, update_low[lane], 1'b0}) >>> shift;
      end
    end
  end

  // tap update over ring positions 3 and 4, low half first. The terms are
  // zero whenever no update applies, so the ring then passes taps unchanged.
  // All three rows are sign copies above bit 27, so the carry-save words stop
  // there and are sign-extended when they are resolved.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [28:0] first_update;
      logic [28:0] second_update;
      logic [27:0] weight;
      logic [27:0] first_term;
      logic [27:0] second_term;
      logic        first_round;
      logic        second_round;
      logic [27:0] sum;
      logic [27:0] majority;
      logic [15:0] low;
      // whole words first, as icarus cannot select bits of a variable index
      first_update = update_term[2*part];
      second_update = update_term[2*part+1];
      weight = 28'($signed(ring[2][24*part+:24]));
      first_term = first_update[28:1];
      second_term = second_update[28:1];
      first_round = first_update[0];
      second_round = second_update[0];
      // u_q subtracts its second product
      if (part % 2 == 1) begin
        second_term = ~second_term;
        second_round = !second_round;
      end
      sum = weight ^ first_term ^ second_term;
      majority = (weight & first_term) | (weight & second_term) | (first_term & second_term);
      low = {1'b0, sum[14:0]} + {1'b0, majority[13:0], first_round} + 16'(second_round);
      partial_pair[24*part+:24] = {ring[2][24*part+15+:9], low[14:0]};
      high_sum[part] = sum[27:15];
      high_carry[part] = majority[27:14];
      middle_carry[part] = low[15];
    end
  end

  always_ff @(posedge ring_clock) begin
    update_high_sum <= high_sum;
    update_high_carry <= high_carry;
    update_middle_carry <= middle_carry;
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [14:0] high;
      high = 15'($signed(update_high_sum[part])) + 15'($signed(update_high_carry[part])) + 15'(update_middle_carry[part]);
      updated_pair[24*part+:24] = saturate24({high, ring[3][24*part+:15]});
    end
  end

  // write-back of rounded taps
  bte_clock_gate output_gate (
    .clk       (clk),
    .enable    (state == WRITE_BACK),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rt_wr_addr <= {term, write_pair};
    rt_wr_data <= {round_tap(ring[0][95:72]), round_tap(ring[0][71:48]),
                   round_tap(ring[0][47:24]), round_tap(ring[0][23:0])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rt_wr_valid <= 1'b0;
    else
      rt_wr_valid <= (state == WRITE_BACK);
  end

  // a capture burst longer than the read-ahead covers holds the trainer, and the
  // hold must keep it from taking a symbol out of an empty buffer
  symbol_in_buffer: assert property (
    @(posedge clk) disable iff (!rst_n) !(take_symbol && (fifo_count == 3'd0))
  );

endmodule
