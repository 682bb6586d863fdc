module bte_monopulse #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        block_done,
  input  logic [4:0]  block_term,
  input  logic [2:0]  block_beam,

  output logic        mono_rd_valid,
  output logic        mono_rd_axis,
  output logic [7:0]  mono_rd_addr,
  input  logic        mono_rd_grant,
  input  logic        mono_rd_data_axis,
  input  logic [63:0] mono_rd_data_a,
  input  logic [63:0] mono_rd_data_b,

  input  logic        win_req,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [15:0] win_wdata,
  output logic        win_done,
  output logic [15:0] win_rdata,

  output logic        err_valid,
  input  logic        err_ready,
  output logic [4:0]  err_term,
  output logic [15:0] err_az,
  output logic [15:0] err_el,

  output logic        busy
);

  localparam int WORDS = LAGS / 2;
  localparam int SUM_BITS = 25 + $clog2(LAGS);
  localparam int SHIFT_BITS = $clog2(SUM_BITS + 2);
  localparam int RATIO_BITS = SUM_BITS + 17;
  localparam int TREE_INPUTS = 18;

  // carry-save reduction and a parallel-prefix adder at the widest width. Synthesis
  // removes the upper bits that a caller leaves unused.

  function automatic logic [2*RATIO_BITS-1:0] carry_save(input logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] operands, input int count);
    logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] current;
    logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] reduced;
    int remaining;
    int next;
    current = operands;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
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

  function automatic logic [RATIO_BITS-1:0] fast_sum(input logic [RATIO_BITS-1:0] left, input logic [RATIO_BITS-1:0] right);
    logic [RATIO_BITS-1:0] generate_bits;
    logic [RATIO_BITS-1:0] propagate_bits;
    logic [RATIO_BITS-1:0] generate_next;
    logic [RATIO_BITS-1:0] propagate_next;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int distance = 1; distance < RATIO_BITS; distance = 2*distance) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int index = distance; index < RATIO_BITS; index++) begin
        generate_next[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_next[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return left ^ right ^ {generate_bits[RATIO_BITS-2:0], 1'b0};
  endfunction

  // freshness group

  logic [3:0]  fresh;
  logic [4:0]  group_term;
  logic [11:0] group_age;
  logic        offset_block;
  logic        boresight_block;
  logic [3:0]  block_flag;
  logic [3:0]  kept_flags;
  logic [3:0]  joined_flags;
  logic        group_complete;
  logic        group_expiring;

  assign offset_block = enable && block_done && block_beam >= 3'd1 && block_beam <= 3'd4;
  assign boresight_block = block_done && block_beam == 3'd0;

  always_comb begin
    block_flag = 4'b0000;
    block_flag[block_beam[1:0] - 2'd1] = 1'b1;
  end

  assign kept_flags = (group_term != block_term || (fresh & block_flag) != 4'b0000) ? 4'b0000 : fresh;
  assign joined_flags = kept_flags | block_flag;
  assign group_complete = joined_flags == 4'b1111;
  assign group_expiring = fresh != 4'b0000 && group_age == 12'd4095;

  // a block that arrives as the group expires still joins it, then the group ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 4'b0000;
      group_term <= 5'd0;
      group_age <= 12'd0;
    end else if (!enable || boresight_block) begin
      fresh <= 4'b0000;
    end else if (offset_block) begin
      group_term <= block_term;
      if (group_complete) begin
        fresh <= 4'b0000;
      end else if (kept_flags == 4'b0000) begin
        fresh <= joined_flags;
        group_age <= 12'd1;
      end else if (group_expiring) begin
        fresh <= 4'b0000;
      end else begin
        fresh <= joined_flags;
        group_age <= group_age + 12'd1;
      end
    end else if (group_expiring) begin
      fresh <= 4'b0000;
    end else if (fresh != 4'b0000) begin
      group_age <= group_age + 12'd1;
    end
  end

  // request mask

  logic [31:0] requests;
  logic [31:0] served;
  logic [31:0] raised;
  logic [4:0]  lowest_request;
  logic        active;
  logic        start;
  logic [4:0]  term;

  always_comb begin
    lowest_request = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (requests[index]) begin
        lowest_request = 5'(index);
      end
    end
  end

  assign start = !active && requests != 32'd0;
  assign served = start ? 32'd1 << lowest_request : 32'd0;
  assign raised = offset_block && group_complete ? 32'd1 << block_term : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests <= 32'd0;
    end else begin
      requests <= (requests & ~served) | raised;
    end
  end

  // bank reads

  logic       read_axis;
  logic [2:0] read_word;
  logic       read_taken;
  logic [1:0] return_valid;
  logic [1:0] return_first;
  logic [1:0] return_last;

  assign read_taken = mono_rd_valid && mono_rd_grant;
  assign mono_rd_axis = read_axis;
  assign mono_rd_addr = {term, read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mono_rd_valid <= 1'b0;
      read_axis <= 1'b0;
      read_word <= 3'd0;
    end else if (start) begin
      mono_rd_valid <= 1'b1;
      read_axis <= 1'b0;
      read_word <= 3'd0;
    end else if (read_taken) begin
      if (read_word == 3'(WORDS - 1)) begin
        read_word <= 3'd0;
        read_axis <= 1'b1;
        if (read_axis) begin
          mono_rd_valid <= 1'b0;
        end
      end else begin
        read_word <= read_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], read_taken};
    end
  end

  always_ff @(posedge clk) begin
    return_first <= {return_first[0], read_word == 3'd0};
    return_last <= {return_last[0], read_word == 3'(WORDS - 1)};
  end

  // ratio operands waiting for a free multiplier slot

  logic signed [SUM_BITS-1:0] axis_numerator [2];
  logic [SHIFT_BITS-1:0]      axis_shift [2];
  logic [1:0]                 axis_zero;
  logic [15:0]                reciprocal [2];
  logic [1:0]                 ratio_ready;
  logic                       issue;
  logic                       issue_axis;
  logic signed [SUM_BITS-1:0] issue_numerator;
  logic signed [16:0]         numerator_high;
  logic signed [16:0]         numerator_low;
  logic signed [16:0]         reciprocal_factor;

  assign issue = !return_valid[1] && ratio_ready != 2'b00;
  assign issue_axis = !ratio_ready[0];
  assign issue_numerator = axis_numerator[issue_axis];
  assign numerator_high = 17'(issue_numerator >>> 16);
  assign numerator_low = {1'b0, issue_numerator[15:0]};
  assign reciprocal_factor = {1'b0, reciprocal[issue_axis]};

  // sum and difference

  logic signed [16:0] sum_i [2];
  logic signed [16:0] sum_q [2];
  logic signed [16:0] difference_i [2];
  logic signed [16:0] difference_q [2];
  logic signed [15:0] bank_a_i [2];
  logic signed [15:0] bank_a_q [2];
  logic signed [15:0] bank_b_i [2];
  logic signed [15:0] bank_b_q [2];

  always_comb begin
    for (int lag = 0; lag < 2; lag++) begin
      bank_a_i[lag] = mono_rd_data_a[32*lag +: 16];
      bank_a_q[lag] = mono_rd_data_a[32*lag + 16 +: 16];
      bank_b_i[lag] = mono_rd_data_b[32*lag +: 16];
      bank_b_q[lag] = mono_rd_data_b[32*lag + 16 +: 16];
    end
  end

  // the ratio multiply borrows the lag 0 multipliers
  always_ff @(posedge clk) begin
    if (issue) begin
      difference_i[0] <= numerator_high;
      sum_i[0] <= reciprocal_factor;
      difference_q[0] <= numerator_low;
      sum_q[0] <= reciprocal_factor;
    end else begin
      difference_i[0] <= 17'(bank_a_i[0]) - 17'(bank_b_i[0]);
      sum_i[0] <= 17'(bank_a_i[0]) + 17'(bank_b_i[0]);
      difference_q[0] <= 17'(bank_a_q[0]) - 17'(bank_b_q[0]);
      sum_q[0] <= 17'(bank_a_q[0]) + 17'(bank_b_q[0]);
    end
    difference_i[1] <= 17'(bank_a_i[1]) - 17'(bank_b_i[1]);
    sum_i[1] <= 17'(bank_a_i[1]) + 17'(bank_b_i[1]);
    difference_q[1] <= 17'(bank_a_q[1]) - 17'(bank_b_q[1]);
    sum_q[1] <= 17'(bank_a_q[1]) + 17'(bank_b_q[1]);
  end

  // pipeline tags

  logic [2:1]            stage_data;
  logic [2:1]            stage_first;
  logic [2:1]            stage_last;
  logic [4:1]            stage_ratio;
  logic [4:1]            stage_axis;
  logic [4:1]            stage_zero;
  logic [SHIFT_BITS-1:0] stage_shift [1:4];
  logic                  sum_ready;
  logic                  total_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= 2'b00;
      stage_ratio <= 4'b0000;
      sum_ready <= 1'b0;
      total_ready <= 1'b0;
    end else begin
      stage_data <= {stage_data[1], return_valid[1]};
      stage_ratio <= {stage_ratio[3:1], issue};
      sum_ready <= stage_data[2] && stage_last[2];
      total_ready <= sum_ready;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1], return_first[1]};
    stage_last <= {stage_last[1], return_last[1]};
    stage_axis <= {stage_axis[3:1], issue ? issue_axis : mono_rd_data_axis};
    stage_zero <= {stage_zero[3:1], axis_zero[issue_axis]};
    stage_shift[1] <= axis_shift[issue_axis];
    stage_shift[2] <= stage_shift[1];
    stage_shift[3] <= stage_shift[2];
    stage_shift[4] <= stage_shift[3];
  end

  // multipliers, first stage to carry-save form

  // booth rows carry an inverted sign bit, and one constant replaces their sign
  // extension. The constant also adds the rounding half of the lag products and
  // 2^34, which keeps both carry-save vectors positive and 35 bits wide.
  function automatic logic [RATIO_BITS-1:0] booth_bias();
    logic [RATIO_BITS-1:0] bias;
    bias = RATIO_BITS'(512) + (RATIO_BITS'(1) << 34);
    for (int digit = 0; digit < 9; digit++) begin
      bias = bias - (RATIO_BITS'(1) << (17 + 2*digit));
    end
    return bias;
  endfunction

  localparam logic [RATIO_BITS-1:0] BOOTH_BIAS = booth_bias();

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

  logic [16:0]                             booth_factor [4];
  logic [18:0]                             booth_digits [4];
  logic [18:0]                             booth_row [4][9];
  logic [TREE_INPUTS-1:0][RATIO_BITS-1:0]  booth_operands [4];
  logic [2*RATIO_BITS-1:0]                 booth_reduced [4];
  logic [RATIO_BITS-1:0]                   booth_low_sum [4];
  logic [TREE_INPUTS-1:0][RATIO_BITS-1:0]  square_operands [4];
  logic [2*RATIO_BITS-1:0]                 square_reduced [4];
  logic [RATIO_BITS-1:0]                   square_low_sum [4];
  logic [16:0]                             square_input [4];
  logic                                    square_sign [4];
  logic [15:0]                             square_magnitude [4];

  always_comb begin
    for (int lag = 0; lag < 2; lag++) begin
      booth_factor[2*lag] = difference_i[lag];
      booth_digits[2*lag] = {sum_i[lag][16], sum_i[lag], 1'b0};
      booth_factor[2*lag + 1] = difference_q[lag];
      booth_digits[2*lag + 1] = {sum_q[lag][16], sum_q[lag], 1'b0};
      square_input[2*lag] = sum_i[lag];
      square_input[2*lag + 1] = sum_q[lag];
    end
    for (int unit = 0; unit < 4; unit++) begin
      booth_operands[unit] = '0;
      for (int digit = 0; digit < 9; digit++) begin
        booth_row[unit][digit] = booth_term(booth_factor[unit], booth_digits[unit][2*digit +: 3]);
        booth_operands[unit][digit] = RATIO_BITS'(booth_row[unit][digit][17:0]) << (2*digit);
        booth_operands[unit][9][2*digit] = booth_row[unit][digit][18];
      end
      booth_operands[unit][10] = BOOTH_BIAS;
      booth_reduced[unit] = carry_save(booth_operands[unit], 11);
      booth_low_sum[unit] = fast_sum(RATIO_BITS'(booth_reduced[unit][9:0]), RATIO_BITS'(booth_reduced[unit][RATIO_BITS +: 10]));

      // x^2 = m^2 + sign (2m + 1) with m the ones' complement magnitude
      square_sign[unit] = square_input[unit][16];
      square_magnitude[unit] = square_input[unit][15:0] ^ {16{square_sign[unit]}};
      square_operands[unit] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        square_operands[unit][bit_index] = (RATIO_BITS'({square_magnitude[unit] >> (bit_index + 1), 2'b01}) << (2*bit_index)) & {RATIO_BITS{square_magnitude[unit][bit_index]}};
      end
      square_operands[unit][16] = RATIO_BITS'({square_magnitude[unit], 1'b1}) & {RATIO_BITS{square_sign[unit]}};
      square_operands[unit][17] = RATIO_BITS'(512);
      square_reduced[unit] = carry_save(square_operands[unit], 18);
      square_low_sum[unit] = fast_sum(RATIO_BITS'(square_reduced[unit][9:0]), RATIO_BITS'(square_reduced[unit][RATIO_BITS +: 10]));
    end
  end

  logic [34:0]           general_sum [4];
  logic [34:0]           general_carry [4];
  logic [3:0]            general_round;
  logic [33:10]          square_sum [4];
  logic [33:10]          square_carry [4];
  logic [3:0]            square_round;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      general_sum[unit] <= booth_reduced[unit][34:0];
      general_carry[unit] <= booth_reduced[unit][RATIO_BITS +: 35];
      general_round[unit] <= booth_low_sum[unit][10];
      square_sum[unit] <= square_reduced[unit][33:10];
      square_carry[unit] <= square_reduced[unit][RATIO_BITS + 10 +: 24];
      square_round[unit] <= square_low_sum[unit][10];
    end
  end

  // lag sums in carry-save form

  // each product rounds by dropping its low ten bits and keeping their carry. The
  // last operand takes out the 2^24 that each difference product carries.
  logic [SUM_BITS-1:0]                    numerator_sum;
  logic [SUM_BITS-1:0]                    numerator_carry;
  logic [SUM_BITS-1:0]                    denominator_sum;
  logic [SUM_BITS-1:0]                    denominator_carry;
  logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] numerator_operands;
  logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] denominator_operands;
  logic [2*RATIO_BITS-1:0]                numerator_reduced;
  logic [2*RATIO_BITS-1:0]                denominator_reduced;

  always_comb begin
    numerator_operands = '0;
    denominator_operands = '0;
    if (!stage_first[2]) begin
      numerator_operands[0] = RATIO_BITS'(numerator_sum);
      numerator_operands[1] = RATIO_BITS'(numerator_carry);
      denominator_operands[0] = RATIO_BITS'(denominator_sum);
      denominator_operands[1] = RATIO_BITS'(denominator_carry);
    end
    for (int unit = 0; unit < 4; unit++) begin
      numerator_operands[2 + 3*unit] = RATIO_BITS'(general_sum[unit][34:10]);
      numerator_operands[3 + 3*unit] = RATIO_BITS'(general_carry[unit][34:10]);
      numerator_operands[4 + 3*unit] = RATIO_BITS'(general_round[unit]);
      denominator_operands[2 + 3*unit] = RATIO_BITS'(square_sum[unit]);
      denominator_operands[3 + 3*unit] = RATIO_BITS'(square_carry[unit]);
      denominator_operands[4 + 3*unit] = RATIO_BITS'(square_round[unit]);
    end
    numerator_operands[14] = RATIO_BITS'(0) - (RATIO_BITS'(4) << 24);
    numerator_reduced = carry_save(numerator_operands, 15);
    denominator_reduced = carry_save(denominator_operands, 14);
  end

  always_ff @(posedge clk) begin
    if (stage_data[2]) begin
      numerator_sum <= numerator_reduced[SUM_BITS-1:0];
      numerator_carry <= numerator_reduced[RATIO_BITS +: SUM_BITS];
      denominator_sum <= denominator_reduced[SUM_BITS-1:0];
      denominator_carry <= denominator_reduced[RATIO_BITS +: SUM_BITS];
    end
  end

  // lag sums resolved

  logic [SUM_BITS-1:0]        numerator_resolved;
  logic [SUM_BITS-1:0]        denominator_resolved;
  logic signed [SUM_BITS-1:0] numerator_total;
  logic [SUM_BITS-1:0]        denominator_total;

  assign numerator_resolved = SUM_BITS'(fast_sum(RATIO_BITS'(numerator_sum), RATIO_BITS'(numerator_carry)));
  assign denominator_resolved = SUM_BITS'(fast_sum(RATIO_BITS'(denominator_sum), RATIO_BITS'(denominator_carry)));

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      numerator_total <= numerator_resolved;
      denominator_total <= denominator_resolved;
    end
  end

  // leading one and table index

  logic [SHIFT_BITS-1:0] leading_one;
  logic [7:0]            table_index;
  logic                  lookup_valid;
  logic                  lookup_axis;
  logic [7:0]            lookup_address;

  always_comb begin
    leading_one = '0;
    for (int index = 0; index < SUM_BITS; index++) begin
      if (denominator_total[index]) begin
        leading_one = SHIFT_BITS'(index);
      end
    end
  end

  assign table_index = 8'((denominator_total << (SHIFT_BITS'(SUM_BITS - 1) - leading_one)) >> (SUM_BITS - 9));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= total_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (total_ready) begin
      axis_numerator[stage_axis[4]] <= numerator_total;
      axis_shift[stage_axis[4]] <= leading_one + SHIFT_BITS'(2);
      axis_zero[stage_axis[4]] <= denominator_total == '0;
      lookup_axis <= stage_axis[4];
      lookup_address <= table_index;
    end
  end

  // reciprocal table, lookup before window

  logic        window_pending;
  logic        window_write;
  logic [7:0]  window_address;
  logic [15:0] window_data;
  logic        window_issue;
  logic [1:0]  window_return;
  logic [1:0]  lookup_return;
  logic [1:0]  lookup_return_axis;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [15:0] table_rdata;

  assign window_issue = window_pending && !lookup_valid;
  assign table_enable = lookup_valid || window_pending;
  assign table_write = !lookup_valid && window_write;
  assign table_address = lookup_valid ? lookup_address : window_address;

  bte_sram_256x16 reciprocal_table (
    .clk   (clk),
    .en    (table_enable),
    .write (table_write),
    .addr  (table_address),
    .wdata (window_data),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_return <= 2'b00;
      lookup_return <= 2'b00;
    end else begin
      if (win_req) begin
        window_pending <= 1'b1;
      end else if (window_issue) begin
        window_pending <= 1'b0;
      end
      window_return <= {window_return[0], window_issue};
      lookup_return <= {lookup_return[0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      window_write <= win_write;
      window_address <= win_addr;
      window_data <= win_wdata;
    end
    lookup_return_axis <= {lookup_return_axis[0], lookup_axis};
    if (lookup_return[1]) begin
      reciprocal[lookup_return_axis[1]] <= table_rdata;
    end
  end

  assign win_done = window_return[1];
  assign win_rdata = table_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_ready <= 2'b00;
    end else begin
      for (int axis = 0; axis < 2; axis++) begin
        if (lookup_return[1] && lookup_return_axis[1] == 1'(axis)) begin
          ratio_ready[axis] <= 1'b1;
        end else if (issue && issue_axis == 1'(axis)) begin
          ratio_ready[axis] <= 1'b0;
        end
      end
    end
  end

  // ratio product

  // the product constant is taken out again (its 2^34 vanishes in 34 bits), and
  // the rounding half of the scaling joins the low product

  logic [TREE_INPUTS-1:0][RATIO_BITS-1:0] product_operands [2];
  logic [2*RATIO_BITS-1:0]                product_reduced [2];
  logic signed [33:0]                     ratio_product [2];
  logic [RATIO_BITS-1:0]                  ratio_value;

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      product_operands[unit] = '0;
      product_operands[unit][0] = RATIO_BITS'(general_sum[unit]);
      product_operands[unit][1] = RATIO_BITS'(general_carry[unit]);
      product_operands[unit][2] = RATIO_BITS'(0) - RATIO_BITS'(512);
    end
    product_operands[1][3] = (RATIO_BITS'(1) << stage_shift[2]) >> 1;
    product_reduced[0] = carry_save(product_operands[0], 3);
    product_reduced[1] = carry_save(product_operands[1], 4);
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      ratio_product[unit] <= 34'(fast_sum(product_reduced[unit][RATIO_BITS-1:0], product_reduced[unit][2*RATIO_BITS-1:RATIO_BITS]));
    end
    ratio_value <= fast_sum(RATIO_BITS'(ratio_product[0]) << 16, RATIO_BITS'(ratio_product[1]));
  end

  // scale and saturate

  // the value fits when every bit from shift + 15 up equals the sign
  logic [15:0]           ratio_window;
  logic [RATIO_BITS-1:0] ratio_upper;
  logic                  ratio_fits;
  logic signed [15:0]    ratio_saturated;
  logic signed [15:0]    error_value [2];
  logic [1:0]            error_done;

  assign ratio_window = 16'(ratio_value >> stage_shift[4]);
  assign ratio_upper = {RATIO_BITS{1'b1}} << (RATIO_BITS'(stage_shift[4]) + RATIO_BITS'(15));
  assign ratio_fits = ((ratio_value ^ {RATIO_BITS{ratio_value[RATIO_BITS-1]}}) & ratio_upper) == '0;

  always_comb begin
    if (stage_zero[4]) begin
      ratio_saturated = 16'sd0;
    end else if (ratio_fits) begin
      ratio_saturated = ratio_window;
    end else if (ratio_value[RATIO_BITS-1]) begin
      ratio_saturated = -16'sd32768;
    end else begin
      ratio_saturated = 16'sd32767;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_ratio[4]) begin
      error_value[stage_axis[4]] <= ratio_saturated;
    end
  end

  // service and hand-off

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      term <= 5'd0;
      error_done <= 2'b00;
      err_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      term <= lowest_request;
      error_done <= 2'b00;
    end else if (err_valid && err_ready) begin
      active <= 1'b0;
      err_valid <= 1'b0;
    end else if (stage_ratio[4]) begin
      error_done[stage_axis[4]] <= 1'b1;
      if (error_done[!stage_axis[4]]) begin
        err_valid <= 1'b1;
      end
    end
  end

  assign err_term = term;
  assign err_az = error_value[0];
  assign err_el = error_value[1];
  assign busy = active || requests != 32'd0;

endmodule
