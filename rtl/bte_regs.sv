module bte_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_err,

  output logic         enable,
  output logic [255:0] pattern,
  output logic [15:0]  k1,
  output logic [15:0]  k2,
  output logic [4:0]   mu_shift,
  output logic         resend_req,
  output logic [4:0]   resend_term,
  output logic [15:0]  cycle_count,

  input  logic         mono_busy,
  input  logic         loop_busy,
  input  logic         lms_busy,
  input  logic         sender_busy,
  input  logic [3:0]   slots_used,
  input  logic [31:0]  angle_valid,
  input  logic [31:0]  tap_valid,

  input  logic         cut_count_pulse,
  input  logic         drop_pulse,
  input  logic         late_pulse,

  output logic         bank_win_req,
  output logic [1:0]   bank_win_bank,
  output logic [7:0]   bank_win_addr,
  input  logic         bank_win_done,
  input  logic [63:0]  bank_win_rdata,

  output logic         recip_win_req,
  output logic         recip_win_write,
  output logic [7:0]   recip_win_addr,
  output logic [15:0]  recip_win_wdata,
  input  logic         recip_win_done,
  input  logic [15:0]  recip_win_rdata,

  output logic         angle_win_req,
  output logic [5:0]   angle_win_addr,
  input  logic         angle_win_done,
  input  logic [63:0]  angle_win_rdata,

  output logic         tap_win_req,
  output logic [7:0]   tap_win_addr,
  input  logic         tap_win_done,
  input  logic [63:0]  tap_win_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    WINDOW
  } regs_state_t;

  regs_state_t  regs_state;
  logic         access_write;
  logic [15:2]  access_addr;
  logic [31:0]  access_wdata;
  logic [3:0]   access_strb;
  logic [31:0]  byte_mask;

  logic         select_ctrl;
  logic         select_status;
  logic         select_gain;
  logic         select_step;
  logic         select_resend;
  logic         select_angle_valid;
  logic         select_tap_valid;
  logic         select_pattern;
  logic         select_cut;
  logic         select_drop;
  logic         select_late;
  logic         select_bank;
  logic         select_recip;
  logic         select_angle;
  logic         select_tap;
  logic         read_only;
  logic         mapped;
  logic         access_error;
  logic         window_access;
  logic         register_write;
  logic [31:0]  register_rdata;
  logic         window_done;
  logic [63:0]  window_rdata;

  logic [15:0]  cut_count;
  logic [15:0]  drop_count;
  logic [15:0]  late_count;
  logic [31:0]  gain;
  logic [7:0]   pattern_write;
  logic [7:0]   pattern_clk;
  logic         gain_write;
  logic         gain_clk;

  // access capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      access_strb  <= '0;
    end else if (req_valid) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_strb  <= req_strb;
    end
  end

  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // address decode, registered with the access so that the read multiplexer starts from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_ctrl        <= 1'b0;
      select_status      <= 1'b0;
      select_gain        <= 1'b0;
      select_step        <= 1'b0;
      select_resend      <= 1'b0;
      select_angle_valid <= 1'b0;
      select_tap_valid   <= 1'b0;
      select_pattern     <= 1'b0;
      select_cut         <= 1'b0;
      select_drop        <= 1'b0;
      select_late        <= 1'b0;
      select_bank        <= 1'b0;
      select_recip       <= 1'b0;
      select_angle       <= 1'b0;
      select_tap         <= 1'b0;
    end else if (req_valid) begin
      select_ctrl        <= req_addr[15:2] == 14'h0000;
      select_status      <= req_addr[15:2] == 14'h0001;
      select_gain        <= req_addr[15:2] == 14'h0002;
      select_step        <= req_addr[15:2] == 14'h0003;
      select_resend      <= req_addr[15:2] == 14'h0004;
      select_angle_valid <= req_addr[15:2] == 14'h0005;
      select_tap_valid   <= req_addr[15:2] == 14'h0006;
      select_pattern     <= req_addr[15:5] == 11'h001;
      select_cut         <= req_addr[15:2] == 14'h0010;
      select_drop        <= req_addr[15:2] == 14'h0011;
      select_late        <= req_addr[15:2] == 14'h0012;
      select_bank        <= req_addr[15:12] == 4'h1 || req_addr[15:12] == 4'h2;
      select_recip       <= req_addr[15:10] == 6'b001100;
      select_angle       <= req_addr[15:9] == 7'b0011010;
      select_tap         <= req_addr[15:11] == 5'b00111;
    end
  end

  assign mapped = select_ctrl || select_status || select_gain || select_step || select_resend
               || select_angle_valid || select_tap_valid || select_pattern || select_cut
               || select_drop || select_late || select_bank || select_recip || select_angle
               || select_tap;

  assign read_only = select_status || select_angle_valid || select_tap_valid || select_bank
                  || select_angle || select_tap;

  assign access_error = !mapped
                     || (access_write && read_only)
                     || (access_write && select_recip && access_strb[1:0] != 2'b11);

  assign window_access  = select_bank || select_recip || select_angle || select_tap;
  assign register_write = regs_state == PERFORM && access_write && !access_error && !window_access;

  // register read
  always_comb begin
    register_rdata = '0;
    if (select_ctrl) begin
      register_rdata[0] = enable;
    end
    if (select_status) begin
      register_rdata[0]    = mono_busy;
      register_rdata[1]    = loop_busy;
      register_rdata[2]    = lms_busy;
      register_rdata[3]    = sender_busy;
      register_rdata[11:8] = slots_used;
    end
    if (select_gain) begin
      register_rdata = gain;
    end
    if (select_step) begin
      register_rdata[4:0] = mu_shift;
    end
    if (select_angle_valid) begin
      register_rdata = angle_valid;
    end
    if (select_tap_valid) begin
      register_rdata = tap_valid;
    end
    if (select_pattern) begin
      register_rdata = pattern[32*access_addr[4:2] +: 32];
    end
    if (select_cut) begin
      register_rdata[15:0] = cut_count;
    end
    if (select_drop) begin
      register_rdata[15:0] = drop_count;
    end
    if (select_late) begin
      register_rdata[15:0] = late_count;
    end
  end

  // window return
  assign window_done = bank_win_done || recip_win_done || angle_win_done || tap_win_done;

  always_comb begin
    window_rdata = '0;
    if (select_bank) begin
      window_rdata = bank_win_rdata;
    end
    if (select_recip) begin
      window_rdata[15:0] = recip_win_rdata;
    end
    if (select_angle) begin
      window_rdata = angle_win_rdata;
    end
    if (select_tap) begin
      window_rdata = tap_win_rdata;
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs_state <= IDLE;
      rsp_valid  <= 1'b0;
      rsp_rdata  <= '0;
      rsp_err    <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;

      case (regs_state)
        IDLE: begin
          if (req_valid) begin
            regs_state <= PERFORM;
          end
        end

        PERFORM: begin
          if (access_error) begin
            regs_state <= IDLE;
            rsp_valid  <= 1'b1;
            rsp_rdata  <= '0;
            rsp_err    <= 1'b1;
          end else if (window_access) begin
            regs_state <= WINDOW;
          end else begin
            regs_state <= IDLE;
            rsp_valid  <= 1'b1;
            rsp_rdata  <= access_write ? 32'd0 : register_rdata;
            rsp_err    <= 1'b0;
          end
        end

        default: begin
          if (window_done) begin
            regs_state <= IDLE;
            rsp_valid  <= 1'b1;
            rsp_rdata  <= access_write ? 32'd0 : access_addr[2] && !select_recip ? window_rdata[63:32] : window_rdata[31:0];
            rsp_err    <= 1'b0;
          end
        end
      endcase
    end
  end

  // window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_win_req  <= 1'b0;
      recip_win_req <= 1'b0;
      angle_win_req <= 1'b0;
      tap_win_req   <= 1'b0;
    end else begin
      bank_win_req  <= regs_state == PERFORM && !access_error && select_bank;
      recip_win_req <= regs_state == PERFORM && !access_error && select_recip;
      angle_win_req <= regs_state == PERFORM && !access_error && select_angle;
      tap_win_req   <= regs_state == PERFORM && !access_error && select_tap;
    end
  end

  assign bank_win_bank   = access_addr[12:11] ^ 2'b10;
  assign bank_win_addr   = access_addr[10:3];
  assign recip_win_write = access_write;
  assign recip_win_addr  = access_addr[9:2];
  assign recip_win_wdata = access_wdata[15:0];
  assign angle_win_addr  = access_addr[8:3];
  assign tap_win_addr    = access_addr[10:3];

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      mu_shift <= 5'd8;
    end else if (register_write) begin
      if (select_ctrl && access_strb[0]) begin
        enable <= access_wdata[0];
      end
      if (select_step && access_strb[0]) begin
        mu_shift <= access_wdata[4:0];
      end
    end
  end

  // tap resend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_req  <= 1'b0;
      resend_term <= '0;
    end else begin
      resend_req  <= register_write && select_resend && access_strb[0];
      resend_term <= access_wdata[4:0];
    end
  end

  // loop gains
  assign gain_write = register_write && select_gain && access_strb != 4'b0000;

  bte_clock_gate gain_gate (
    .clk       (clk),
    .enable    (gain_write),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= (gain & ~byte_mask) | (access_wdata & byte_mask);
    end
  end

  assign k1 = gain[15:0];
  assign k2 = gain[31:16];

  // pilot pattern
  for (genvar i = 0; i < 8; i++) begin : pattern_register
    assign pattern_write[i] = register_write && select_pattern && access_addr[4:2] == i && access_strb != 4'b0000;

    bte_clock_gate pattern_gate (
      .clk       (clk),
      .enable    (pattern_write[i]),
      .scan_en   (scan_en),
      .gated_clk (pattern_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge pattern_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= (word & ~byte_mask) | (access_wdata & byte_mask);
      end
    end

    assign pattern[32*i +: 32] = word;
  end

  // status counters, a write wins over a count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_count  <= '0;
      drop_count <= '0;
      late_count <= '0;
    end else begin
      if (register_write && select_cut) begin
        cut_count <= '0;
      end else if (cut_count_pulse && cut_count != 16'hffff) begin
        cut_count <= cut_count + 16'd1;
      end

      if (register_write && select_drop) begin
        drop_count <= '0;
      end else if (drop_pulse && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end

      if (register_write && select_late) begin
        late_count <= '0;
      end else if (late_pulse && late_count != 16'hffff) begin
        late_count <= late_count + 16'd1;
      end
    end
  end

  // free-running cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

endmodule
