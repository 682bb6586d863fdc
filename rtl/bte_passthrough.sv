module bte_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] soft_in_data,
  input  logic         soft_in_valid,
  input  logic         soft_in_frame,
  output logic [191:0] soft_out_data,
  output logic         soft_out_valid,
  output logic         soft_out_frame
);

  logic [191:0] west_data;
  logic         west_valid;
  logic         west_frame;

  // west stage
  always_ff @(posedge clk) begin
    west_data <= soft_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_frame <= 1'b0;
    end else begin
      west_valid <= soft_in_valid;
      west_frame <= soft_in_frame;
    end
  end

  // east stage
  always_ff @(posedge clk) begin
    soft_out_data <= west_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_out_valid <= 1'b0;
      soft_out_frame <= 1'b0;
    end else begin
      soft_out_valid <= west_valid;
      soft_out_frame <= west_frame;
    end
  end

endmodule
