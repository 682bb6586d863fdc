module bte_beam_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_wr_valid,
  input  logic [1:0]  bank_wr_bank,
  input  logic [7:0]  bank_wr_addr,
  input  logic [63:0] bank_wr_data,
  input  logic        mono_rd_valid,
  input  logic        mono_rd_axis,
  input  logic [7:0]  mono_rd_addr,
  output logic        mono_rd_grant,
  output logic        mono_rd_data_axis,
  output logic [63:0] mono_rd_data_a,
  output logic [63:0] mono_rd_data_b,
  input  logic        win_req,
  input  logic [1:0]  win_bank,
  input  logic [7:0]  win_addr,
  output logic        win_done,
  output logic [63:0] win_rdata
);

  logic [3:0]  write_select;
  logic [3:0]  mono_select;
  logic [3:0]  window_select;
  logic [3:0]  bank_enable;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];

  logic        window_pending;
  logic [1:0]  window_bank;
  logic [7:0]  window_addr;
  logic        window_grant;
  logic        window_read;
  logic [1:0]  mono_axis_delay;

  // arbitration
  assign mono_rd_grant = mono_rd_valid & !(bank_wr_valid & (bank_wr_bank[1] == mono_rd_axis));
  assign window_grant = window_pending
                      & !(bank_wr_valid & (bank_wr_bank == window_bank))
                      & !(mono_rd_grant & (mono_rd_axis == window_bank[1]));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_select[bank] = bank_wr_valid & (bank_wr_bank == 2'(bank));
      mono_select[bank] = mono_rd_grant & (mono_rd_axis == bank[1]);
      window_select[bank] = window_grant & (window_bank == 2'(bank));
      bank_enable[bank] = write_select[bank] | mono_select[bank] | window_select[bank];
      if (write_select[bank]) begin
        bank_addr[bank] = bank_wr_addr;
      end else if (mono_select[bank]) begin
        bank_addr[bank] = mono_rd_addr;
      end else begin
        bank_addr[bank] = window_addr;
      end
    end
  end

  // banks L, R, U, D
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    bte_sram_256x64 sram (
      .clk   (clk),
      .en    (bank_enable[bank]),
      .write (write_select[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wr_data),
      .rdata (bank_rdata[bank])
    );
  end

  // monopulse read data
  always_ff @(posedge clk) begin
    mono_axis_delay <= {mono_axis_delay[0], mono_rd_axis};
  end

  assign mono_rd_data_axis = mono_axis_delay[1];
  assign mono_rd_data_a = mono_axis_delay[1] ? bank_rdata[2] : bank_rdata[0];
  assign mono_rd_data_b = mono_axis_delay[1] ? bank_rdata[3] : bank_rdata[1];

  // window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_read <= 1'b0;
      win_done <= 1'b0;
    end else begin
      window_pending <= win_req | (window_pending & !window_grant);
      window_read <= window_grant;
      win_done <= window_read;
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      window_bank <= win_bank;
      window_addr <= win_addr;
    end
  end

  assign win_rdata = bank_rdata[window_bank];

endmodule
