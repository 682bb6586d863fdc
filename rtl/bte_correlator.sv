module bte_correlator #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [4:0]  beat_term,
  input  logic [2:0]  beat_beam,
  input  logic [5:0]  beat_index,
  input  logic [47:0] beat_data,
  input  logic [3:0]  beat_sign,
  output logic        bank_wr_valid,
  output logic [1:0]  bank_wr_bank,
  output logic [7:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic        block_done,
  output logic [4:0]  block_term,
  output logic [2:0]  block_beam
);

  localparam int PAIRS = LAGS / 2;

  // x conj(p) for one part, with sign = {s_I xor s_Q, s_Q, s_I}
  // a term leaves as {carry, t + 4096}, t being the sum or difference xor the negation, so that the
  // upper accumulator bits only take carries. each beat then adds 8192 too much, which the start
  // value of each accumulator takes off again, together with the 8 of the rounding.
  function automatic logic [13:0] term_i(
    input logic [12:0] sum,
    input logic [12:0] difference,
    input logic [2:0]  sign,
    input logic        present
  );
    logic        negate;
    logic [12:0] value;
    negate = sign[0] & present;
    value = sign[2] ? difference : sum;
    value = present ? value ^ {13{negate}} : 13'd0;
    term_i = {negate, !value[12], value[11:0]};
  endfunction

  function automatic logic [13:0] term_q(
    input logic [12:0] sum,
    input logic [12:0] difference,
    input logic [2:0]  sign,
    input logic        present
  );
    logic        negate;
    logic [12:0] value;
    negate = !sign[1] & present;
    value = sign[2] ? sum : difference;
    value = present ? value ^ {13{negate}} : 13'd0;
    term_q = {negate, !value[12], value[11:0]};
  endfunction

  function automatic logic [2:0] decode(input logic [1:0] sign);
    decode = {sign[0] ^ sign[1], sign};
  endfunction

  // the accumulators hold h + 8, so rn(h, 4) is bits 20:4
  function automatic logic [15:0] narrow(input logic [20:0] value);
    if (value[20] == value[19]) begin
      narrow = value[19:4];
    end else begin
      narrow = {value[20], {15{!value[20]}}};
    end
  endfunction

  // adds the carries still pending in {carry_high, high, carry_middle, middle, low}
  function automatic logic [20:0] resolve(input logic [24:0] part);
    logic [6:0] middle;
    logic [7:0] high;
    middle = {1'b0, part[12:7]} + {5'd0, part[14:13]};
    high = part[22:15] + {6'd0, part[24:23]} + {7'd0, middle[6]};
    resolve = {high, middle[5:0], part[6:0]};
  endfunction

  logic               symbol_clk;
  logic               stage_valid;
  logic               stage_last;
  logic [4:0]         stage_term;
  logic [2:0]         stage_beam;
  logic [12:0]        symbol0_sum;
  logic [12:0]        symbol0_difference;
  logic [12:0]        symbol1_sum;
  logic [12:0]        symbol1_difference;
  logic [5:0]         window [PAIRS+1];
  logic [PAIRS:1]     active;
  logic [PAIRS-1:0]   start;

  logic [99:0]        pair_word [PAIRS];
  logic [99:0]        selected;
  logic               offset_beam;
  logic [PAIRS-1:0]   writer_select;
  logic [2:0]         writer_word;
  logic [4:0]         writer_term;
  logic [2:0]         writer_beam;
  logic               drain_clk;
  logic               drain_valid;
  logic               drain_last;
  logic [99:0]        drain_data;
  logic [7:0]         drain_addr;
  logic [1:0]         drain_bank;
  logic               write_clk;
  logic               write_last;

  // symbol stage
  bte_clock_gate symbol_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      stage_last <= beat_valid & (beat_index == 6'd63);
    end
  end

  always_ff @(posedge symbol_clk) begin
    stage_term <= beat_term;
    stage_beam <= beat_beam;
    symbol0_sum <= {beat_data[11], beat_data[11:0]} + {beat_data[23], beat_data[23:12]};
    symbol0_difference <= {beat_data[11], beat_data[11:0]} - {beat_data[23], beat_data[23:12]};
    symbol1_sum <= {beat_data[35], beat_data[35:24]} + {beat_data[47], beat_data[47:36]};
    symbol1_difference <= {beat_data[35], beat_data[35:24]} - {beat_data[47], beat_data[47:36]};
  end

  // pattern window, entry j holds the signs of beat b-j
  always_ff @(posedge symbol_clk) begin
    window[0] <= {decode(beat_sign[3:2]), decode(beat_sign[1:0])};
    for (int beat = 1; beat <= PAIRS; beat++) begin
      window[beat] <= window[beat-1];
    end
  end

  // validity, active[j] is set when beat b-j belongs to the block
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      start <= '0;
    end else begin
      for (int beat = 1; beat <= PAIRS; beat++) begin
        active[beat] <= (beat_index >= 6'(beat));
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        start[pair] <= (beat_index == 6'(pair));
      end
    end
  end

  // accumulators, lags 2k and 2k+1, parts lag0 I, lag0 Q, lag1 I, lag1 Q
  // pair k is left alone until beat k of a block, so it holds the last block's sums while the
  // writer drains it, and restarts at beat k. each accumulator is cut into bits 6:0, 12:7 and 20:13
  // to keep the adders short, a carry enters the next piece one beat late, and the writer adds the
  // last ones.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    localparam logic [20:0] START_VALUE = 21'(8 - 8192 * (64 - pair));

    logic        pair_enable;
    logic        pair_clk;
    logic [13:0] first [4];
    logic [13:0] second [4];
    logic [6:0]  low [4];
    logic [5:0]  middle [4];
    logic [7:0]  high [4];
    logic [1:0]  carry_middle [4];
    logic [1:0]  carry_high [4];

    assign first[0] = term_i(symbol0_sum, symbol0_difference, window[pair][2:0], 1'b1);
    assign second[0] = term_i(symbol1_sum, symbol1_difference, window[pair][5:3], 1'b1);
    assign first[1] = term_q(symbol0_sum, symbol0_difference, window[pair][2:0], 1'b1);
    assign second[1] = term_q(symbol1_sum, symbol1_difference, window[pair][5:3], 1'b1);
    assign first[2] = term_i(symbol0_sum, symbol0_difference, window[pair+1][5:3], active[pair+1]);
    assign second[2] = term_i(symbol1_sum, symbol1_difference, window[pair][2:0], 1'b1);
    assign first[3] = term_q(symbol0_sum, symbol0_difference, window[pair+1][5:3], active[pair+1]);
    assign second[3] = term_q(symbol1_sum, symbol1_difference, window[pair][2:0], 1'b1);

    if (pair == 0) begin : first_pair
      assign pair_enable = stage_valid;
    end else begin : later_pair
      assign pair_enable = stage_valid & active[pair];
    end

    bte_clock_gate gate (
      .clk       (clk),
      .enable    (pair_enable),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int part = 0; part < 4; part++) begin
        {carry_middle[part], low[part]} <= (start[pair] ? {2'd0, START_VALUE[6:0]} : {2'd0, low[part]})
                                         + {2'd0, first[part][6:0]}
                                         + {2'd0, second[part][6:0]}
                                         + {8'd0, first[part][13]}
                                         + {8'd0, second[part][13]};
        {carry_high[part], middle[part]} <= (start[pair] ? {2'd0, START_VALUE[12:7]} : {2'd0, middle[part]})
                                          + {2'd0, first[part][12:7]}
                                          + {2'd0, second[part][12:7]}
                                          + (start[pair] ? 8'd0 : {6'd0, carry_middle[part]});
        high[part] <= start[pair] ? START_VALUE[20:13] : high[part] + {6'd0, carry_high[part]};
      end
    end

    for (genvar part = 0; part < 4; part++) begin : parts
      assign pair_word[pair][25*part +: 25] = {carry_high[part], high[part], carry_middle[part], middle[part], low[part]};
    end
  end

  // bank writer, pair w is read w + 1 cycles after the last beat
  assign offset_beam = (stage_beam >= 3'd1) & (stage_beam <= 3'd4);

  always_comb begin
    selected = '0;
    writer_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      selected = selected | (pair_word[pair] & {100{writer_select[pair]}});
      writer_word = writer_word | (3'(pair) & {3{writer_select[pair]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_select <= '0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      bank_wr_valid <= 1'b0;
      write_last <= 1'b0;
      block_done <= 1'b0;
    end else begin
      writer_select <= {writer_select[PAIRS-2:0], stage_last & offset_beam};
      drain_valid <= |writer_select;
      drain_last <= writer_select[PAIRS-1];
      bank_wr_valid <= drain_valid;
      write_last <= drain_last;
      block_done <= (stage_last & !offset_beam) | write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last & offset_beam) begin
      writer_term <= stage_term;
      writer_beam <= stage_beam;
    end
  end

  bte_clock_gate drain_gate (
    .clk       (clk),
    .enable    (|writer_select),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= selected;
    drain_addr <= {writer_term, writer_word};
    drain_bank <= writer_beam[1:0] - 2'd1;
  end

  bte_clock_gate write_gate (
    .clk       (clk),
    .enable    (drain_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wr_bank <= drain_bank;
    bank_wr_addr <= drain_addr;
    bank_wr_data <= {narrow(resolve(drain_data[99:75])),
                     narrow(resolve(drain_data[74:50])),
                     narrow(resolve(drain_data[49:25])),
                     narrow(resolve(drain_data[24:0]))};
  end

  // block events
  always_ff @(posedge clk) begin
    if (stage_last & !offset_beam) begin
      block_term <= stage_term;
      block_beam <= stage_beam;
    end else if (write_last) begin
      block_term <= writer_term;
      block_beam <= writer_beam;
    end
  end

endmodule
