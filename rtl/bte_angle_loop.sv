module bte_angle_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        err_valid,
  output logic        err_ready,
  input  logic [4:0]  err_term,
  input  logic [15:0] err_az,
  input  logic [15:0] err_el,

  input  logic [15:0] k1,
  input  logic [15:0] k2,

  input  logic        win_req,
  input  logic [5:0]  win_addr,
  output logic        win_done,
  output logic [63:0] win_rdata,

  output logic        steer_valid,
  input  logic        steer_ready,
  output logic [4:0]  steer_term,
  output logic [15:0] steer_az,
  output logic [15:0] steer_el,

  output logic [31:0] angle_valid,
  output logic        busy
);

  localparam int WIDE_BITS = 34;
  localparam int TREE_INPUTS = 10;

  // carry-save reduction and a parallel-prefix adder

  function automatic logic [2*WIDE_BITS-1:0] carry_save(input logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] operands, input int count);
    logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] current;
    logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] reduced;
    int remaining;
    int next;
    current = operands;
    remaining = count;
    for (int level = 0; level < 6; level++) begin
      if (remaining > 2) begin
        reduced = '0;
        next = 0;
        for (int group = 0; group < TREE_INPUTS / 3; group++) begin
          if (3*group + 2 < remaining) begin
            reduced[next] = current[3*group] ^ current[3*group + 1] ^ current[3*group + 2];
            reduced[next + 1] = ((current[3*group] & current[3*group + 1]) | (current[3*group] & current[3*group + 2]) | (current[3*group + 1] & current[3*group + 2])) << 1;
            next = next + 2;
          end
        end
        for (int index = 0; index < TREE_INPUTS; index++) begin
          if (index >= 3*(remaining / 3) && index < remaining) begin
            reduced[next] = current[index];
            next = next + 1;
          end
        end
        current = reduced;
        remaining = next;
      end
    end
    return {current[1], current[0]};
  endfunction

  function automatic logic [WIDE_BITS-1:0] fast_sum(input logic [WIDE_BITS-1:0] left, input logic [WIDE_BITS-1:0] right);
    logic [WIDE_BITS-1:0] generate_bits;
    logic [WIDE_BITS-1:0] propagate_bits;
    logic [WIDE_BITS-1:0] generate_next;
    logic [WIDE_BITS-1:0] propagate_next;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int distance = 1; distance < WIDE_BITS; distance = 2*distance) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int index = distance; index < WIDE_BITS; index++) begin
        generate_next[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_next[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return left ^ right ^ {generate_bits[WIDE_BITS-2:0], 1'b0};
  endfunction

  function automatic logic signed [31:0] saturate(input logic [WIDE_BITS-1:0] value);
    if (value[WIDE_BITS-1:31] == '0 || value[WIDE_BITS-1:31] == '1) begin
      return value[31:0];
    end else if (value[WIDE_BITS-1]) begin
      return 32'sh80000000;
    end else begin
      return 32'sh7fffffff;
    end
  endfunction

  // sequencing

  logic [6:0]  update_stage;
  logic [3:0]  pending_stage;
  logic [31:0] pending;
  logic [4:0]  lowest_pending;
  logic        idle;
  logic        accept;
  logic        recall;
  logic        room;
  logic [4:0]  term;
  logic        term_valid;

  assign idle = update_stage == 7'd0 && pending_stage == 4'd0;
  assign err_ready = idle;
  assign accept = idle && err_valid;
  assign recall = idle && !err_valid && room && pending != 32'd0;

  always_comb begin
    lowest_pending = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (pending[index]) begin
        lowest_pending = 5'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= 7'd0;
      pending_stage <= 4'd0;
      term <= 5'd0;
      term_valid <= 1'b0;
    end else begin
      update_stage <= {update_stage[5:0], accept};
      pending_stage <= {pending_stage[2:0], recall};
      if (accept) begin
        term <= err_term;
      end else if (recall) begin
        term <= lowest_pending;
      end
      if (update_stage[0] || pending_stage[0]) begin
        term_valid <= angle_valid[term];
      end
    end
  end

  // error and gains held for the update

  logic signed [15:0] error_azimuth;
  logic signed [15:0] error_elevation;
  logic [15:0]        gain_angle;
  logic [15:0]        gain_rate;

  always_ff @(posedge clk) begin
    if (accept) begin
      error_azimuth <= err_az;
      error_elevation <= err_el;
      gain_angle <= k1;
      gain_rate <= k2;
    end
  end

  // gain products, one a cycle

  // booth rows carry an inverted sign bit, and one constant replaces their sign
  // extension. It also adds the rounding half, and 2^33 to keep the vectors positive.
  function automatic logic [WIDE_BITS-1:0] booth_bias();
    logic [WIDE_BITS-1:0] bias;
    bias = WIDE_BITS'(128) + (WIDE_BITS'(1) << 33);
    for (int digit = 0; digit < 8; digit++) begin
      bias = bias - (WIDE_BITS'(1) << (17 + 2*digit));
    end
    return bias;
  endfunction

  localparam logic [WIDE_BITS-1:0] BOOTH_BIAS = booth_bias();

  function automatic logic [18:0] booth_term(input logic [16:0] factor, input logic [2:0] digit);
    logic        negative;
    logic [17:0] magnitude;
    logic [17:0] selected;
    negative = digit[2] && digit != 3'b111;
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = {factor[16], factor};
      3'b011, 3'b100: magnitude = {factor, 1'b0};
      default: magnitude = 18'd0;
    endcase
    selected = magnitude ^ {18{negative}};
    return {negative, ~selected[17], selected[16:0]};
  endfunction

  logic [15:0]                           error_selected;
  logic [15:0]                           gain_selected;
  logic [16:0]                           error_digits;
  logic [18:0]                           booth_row [8];
  logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] booth_operands;
  logic [2*WIDE_BITS-1:0]                booth_reduced;
  logic                                  booth_round;
  logic [33:8]                           product_sum;
  logic [33:8]                           product_carry;
  logic                                  product_round;
  logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] step_operands;
  logic [2*WIDE_BITS-1:0]                step_reduced;
  logic [23:0]                           step_resolved;
  logic signed [23:0]                    gain_step;

  assign error_selected = update_stage[0] || update_stage[1] ? error_azimuth : error_elevation;
  assign gain_selected = update_stage[0] || update_stage[2] ? gain_rate : gain_angle;
  assign error_digits = {error_selected, 1'b0};

  always_comb begin
    booth_operands = '0;
    for (int digit = 0; digit < 8; digit++) begin
      booth_row[digit] = booth_term({1'b0, gain_selected}, error_digits[2*digit +: 3]);
      booth_operands[digit] = WIDE_BITS'(booth_row[digit][17:0]) << (2*digit);
      booth_operands[8][2*digit] = booth_row[digit][18];
    end
    booth_operands[9] = BOOTH_BIAS;
    booth_reduced = carry_save(booth_operands, 10);
    booth_round = 1'(fast_sum(WIDE_BITS'(booth_reduced[7:0]), WIDE_BITS'(booth_reduced[WIDE_BITS +: 8])) >> 8);
  end

  // the step is rn(gain error, 8), less the 2^25 that the positive form carries
  always_comb begin
    step_operands = '0;
    step_operands[0] = WIDE_BITS'(product_sum);
    step_operands[1] = WIDE_BITS'(product_carry);
    step_operands[2] = WIDE_BITS'(0) - (WIDE_BITS'(1) << 25) + WIDE_BITS'(product_round);
    step_reduced = carry_save(step_operands, 3);
    step_resolved = 24'(fast_sum(step_reduced[WIDE_BITS-1:0], step_reduced[2*WIDE_BITS-1:WIDE_BITS]));
  end

  always_ff @(posedge clk) begin
    product_sum <= booth_reduced[33:8];
    product_carry <= booth_reduced[WIDE_BITS + 8 +: 26];
    product_round <= booth_round;
    gain_step <= step_resolved;
  end

  // state memory

  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic        own_access;
  logic        window_pending;
  logic [5:0]  window_address;
  logic        window_issue;
  logic [1:0]  window_return;
  logic [1:0]  window_mask;

  assign own_access = update_stage[0] || update_stage[2] || update_stage[4] || update_stage[6] || pending_stage[0] || pending_stage[1];
  assign window_issue = window_pending && !own_access;
  assign memory_enable = own_access || window_pending;
  assign memory_write = update_stage[4] || update_stage[6];

  always_comb begin
    if (own_access) begin
      memory_address = {term, update_stage[2] || update_stage[6] || pending_stage[1]};
    end else begin
      memory_address = window_address;
    end
  end

  bte_sram_64x64 state_memory (
    .clk   (clk),
    .en    (memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // a terminal never updated reads as zero state. The rate sum is taken from the raw
  // word and replaced by the bare step afterwards, to keep the select off the adder.
  logic signed [31:0] state_angle;
  logic signed [31:0] state_rate;

  assign state_angle = term_valid ? memory_rdata[31:0] : 32'd0;
  assign state_rate = memory_rdata[63:32];

  // rate, then angle with the new rate

  logic signed [31:0]                    rate_updated;
  logic signed [31:0]                    angle_held;
  logic [WIDE_BITS-1:0]                  angle_total;
  logic signed [31:0]                    angle_updated;
  logic [TREE_INPUTS-1:0][WIDE_BITS-1:0] angle_operands;
  logic [2*WIDE_BITS-1:0]                angle_reduced;
  logic [WIDE_BITS-1:0]                  rate_sum;
  logic [WIDE_BITS-1:0]                  angle_sum;
  logic signed [15:0]                    command_azimuth;

  assign rate_sum = fast_sum(WIDE_BITS'(state_rate), WIDE_BITS'(gain_step));

  always_comb begin
    angle_operands = '0;
    angle_operands[0] = WIDE_BITS'(angle_held);
    angle_operands[1] = WIDE_BITS'(rate_updated);
    angle_operands[2] = WIDE_BITS'(gain_step);
    angle_reduced = carry_save(angle_operands, 3);
    angle_sum = fast_sum(angle_reduced[WIDE_BITS-1:0], angle_reduced[2*WIDE_BITS-1:WIDE_BITS]);
  end

  always_ff @(posedge clk) begin
    if (update_stage[2] || update_stage[4]) begin
      rate_updated <= term_valid ? saturate(rate_sum) : 32'(gain_step);
      angle_held <= state_angle;
    end
    if (update_stage[3] || update_stage[5]) begin
      angle_total <= angle_sum;
    end
    if (update_stage[4]) begin
      command_azimuth <= angle_updated[31:16];
    end else if (pending_stage[2]) begin
      command_azimuth <= state_angle[31:16];
    end
  end

  // the angle saturates on its way to the memory and the queue
  assign angle_updated = saturate(angle_total);
  assign memory_wdata = {rate_updated, angle_updated};

  // valid bits and pending marks

  logic        push;
  logic [15:0] push_elevation;

  assign push = (update_stage[6] && room) || pending_stage[3];
  assign push_elevation = pending_stage[3] ? state_angle[31:16] : angle_updated[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 32'd0;
      pending <= 32'd0;
    end else begin
      if (update_stage[6]) begin
        angle_valid[term] <= 1'b1;
        pending[term] <= !room;
      end else if (recall) begin
        pending[lowest_pending] <= 1'b0;
      end
    end
  end

  // read-only window

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_return <= 2'b00;
    end else begin
      if (win_req) begin
        window_pending <= 1'b1;
      end else if (window_issue) begin
        window_pending <= 1'b0;
      end
      window_return <= {window_return[0], window_issue};
    end
  end

  // the valid bit is taken with the read. It is set with the elevation write, so a read
  // that falls between the two writes of a terminal's first update still reads zero.
  always_ff @(posedge clk) begin
    if (win_req) begin
      window_address <= win_addr;
    end
    window_mask <= {window_mask[0], angle_valid[window_address[5:1]]};
  end

  assign win_done = window_return[1];
  assign win_rdata = window_mask[1] ? memory_rdata : 64'd0;

  // steering queue, head at the pins

  logic        pop;
  logic        tail_valid;
  logic [4:0]  tail_term;
  logic [15:0] tail_azimuth;
  logic [15:0] tail_elevation;

  assign pop = steer_valid && steer_ready;
  assign room = !tail_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
      steer_term <= 5'd0;
      steer_az <= 16'd0;
      steer_el <= 16'd0;
      tail_valid <= 1'b0;
      tail_term <= 5'd0;
      tail_azimuth <= 16'd0;
      tail_elevation <= 16'd0;
    end else begin
      if (pop && tail_valid) begin
        steer_term <= tail_term;
        steer_az <= tail_azimuth;
        steer_el <= tail_elevation;
        tail_valid <= 1'b0;
      end else if (push && (pop || !steer_valid)) begin
        steer_valid <= 1'b1;
        steer_term <= term;
        steer_az <= command_azimuth;
        steer_el <= push_elevation;
      end else if (push) begin
        tail_valid <= 1'b1;
        tail_term <= term;
        tail_azimuth <= command_azimuth;
        tail_elevation <= push_elevation;
      end else if (pop) begin
        steer_valid <= 1'b0;
      end
    end
  end

  assign busy = !idle || pending != 32'd0;

endmodule
