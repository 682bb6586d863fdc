module bte_pilot_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [255:0] pattern,
  input  logic         pil_valid,
  input  logic [4:0]   pil_term,
  input  logic [2:0]   pil_beam,
  input  logic [47:0]  pil_data,
  output logic         beat_valid,
  output logic [4:0]   beat_term,
  output logic [2:0]   beat_beam,
  output logic [5:0]   beat_index,
  output logic [47:0]  beat_data,
  output logic [3:0]   beat_sign,
  output logic         block_cut,
  output logic         cut_count_pulse
);

  logic        pin_valid;
  logic [4:0]  pin_term;
  logic [2:0]  pin_beam;
  logic [47:0] pin_data;

  logic        block_open;
  logic [4:0]  open_term;
  logic [2:0]  open_beam;
  logic [5:0]  next_index;

  logic        accept;
  logic        same_tag;
  logic        continues;
  logic [5:0]  index;
  logic [3:0]  sign;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pil_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_term <= pil_term;
    pin_beam <= pil_beam;
    pin_data <= pil_data;
  end

  // block framing
  assign accept = pin_valid & enable;
  assign same_tag = (pin_term == open_term) & (pin_beam == open_beam);
  assign continues = block_open & same_tag;
  assign index = continues ? next_index : 6'd0;

  // the pattern word is selected by the expected index, so the mux runs beside the tag compare
  assign sign = continues ? pattern[4*next_index +: 4] : pattern[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      next_index <= '0;
      beat_valid <= 1'b0;
      block_cut <= 1'b0;
      cut_count_pulse <= 1'b0;
    end else begin
      beat_valid <= accept;
      block_cut <= block_open & (accept ? !same_tag : !enable);
      cut_count_pulse <= accept & block_open & !same_tag;
      if (accept) begin
        block_open <= (index != 6'd63);
        next_index <= index + 6'd1;
      end else if (!enable) begin
        block_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      open_term <= pin_term;
      open_beam <= pin_beam;
    end
  end

  // beat outputs
  always_ff @(posedge clk) begin
    beat_term <= pin_term;
    beat_beam <= pin_beam;
    beat_index <= index;
    beat_data <= pin_data;
    beat_sign <= sign;
  end

endmodule
