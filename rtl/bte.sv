module bte #(
  parameter int LAGS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [191:0] soft_in_data,
  input  logic         soft_in_valid,
  input  logic         soft_in_frame,
  output logic [191:0] soft_out_data,
  output logic         soft_out_valid,
  output logic         soft_out_frame,

  input  logic         pil_valid,
  input  logic [4:0]   pil_term,
  input  logic [2:0]   pil_beam,
  input  logic [47:0]  pil_data,

  output logic         steer_valid,
  input  logic         steer_ready,
  output logic [4:0]   steer_term,
  output logic [15:0]  steer_az,
  output logic [15:0]  steer_el,

  output logic         tap_valid,
  output logic         tap_last,
  output logic [4:0]   tap_term,
  output logic [3:0]   tap_index,
  output logic [31:0]  tap_data,
  output logic [4:0]   tap_parity,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic         core_rst_n;
  logic         apb_rst_n;

  logic         req_valid;
  logic         req_write;
  logic [15:2]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         rsp_err;

  logic         enable;
  logic [255:0] pattern;
  logic [15:0]  k1;
  logic [15:0]  k2;
  logic [4:0]   mu_shift;
  logic         resend_req;
  logic [4:0]   resend_term;
  logic [15:0]  cycle_count;

  logic         beat_valid;
  logic [4:0]   beat_term;
  logic [2:0]   beat_beam;
  logic [5:0]   beat_index;
  logic [47:0]  beat_data;
  logic [3:0]   beat_sign;
  logic         block_cut;
  logic         cut_count_pulse;

  logic         bank_wr_valid;
  logic [1:0]   bank_wr_bank;
  logic [7:0]   bank_wr_addr;
  logic [63:0]  bank_wr_data;
  logic         block_done;
  logic [4:0]   block_term;
  logic [2:0]   block_beam;

  logic         mono_rd_valid;
  logic         mono_rd_axis;
  logic [7:0]   mono_rd_addr;
  logic         mono_rd_grant;
  logic         mono_rd_data_axis;
  logic [63:0]  mono_rd_data_a;
  logic [63:0]  mono_rd_data_b;

  logic         err_valid;
  logic         err_ready;
  logic [4:0]   err_term;
  logic [15:0]  err_az;
  logic [15:0]  err_el;

  logic         cap_rd_req;
  logic [2:0]   cap_rd_slot;
  logic [5:0]   cap_rd_word;
  logic         cap_rd_grant;
  logic [47:0]  cap_rd_data;
  logic         blk_valid;
  logic [2:0]   blk_slot;
  logic [4:0]   blk_term;
  logic [15:0]  blk_stamp;
  logic         blk_aged;
  logic         blk_take;
  logic         slot_free;
  logic         drop_pulse;
  logic [3:0]   slots_used;

  logic         wb_req;
  logic         wb_grant;
  logic         rt_wr_valid;
  logic [7:0]   rt_wr_addr;
  logic [63:0]  rt_wr_data;
  logic         wb_done;
  logic [4:0]   wb_term;
  logic [15:0]  wb_stamp;
  logic         wb_aged;
  logic [31:0]  terminal_tap_valid;
  logic [31:0]  angle_valid;
  logic         late_pulse;

  logic         mono_busy;
  logic         loop_busy;
  logic         lms_busy;
  logic         sender_busy;

  logic         bank_win_req;
  logic [1:0]   bank_win_bank;
  logic [7:0]   bank_win_addr;
  logic         bank_win_done;
  logic [63:0]  bank_win_rdata;
  logic         recip_win_req;
  logic         recip_win_write;
  logic [7:0]   recip_win_addr;
  logic [15:0]  recip_win_wdata;
  logic         recip_win_done;
  logic [15:0]  recip_win_rdata;
  logic         angle_win_req;
  logic [5:0]   angle_win_addr;
  logic         angle_win_done;
  logic [63:0]  angle_win_rdata;
  logic         tap_win_req;
  logic [7:0]   tap_win_addr;
  logic         tap_win_done;
  logic [63:0]  tap_win_rdata;

  logic         unused_scan_in;

  // resets
  bte_reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  bte_reset_sync apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;
  assign unused_scan_in = ^scan_in;

  // pass-through
  bte_passthrough passthrough (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .soft_in_data   (soft_in_data),
    .soft_in_valid  (soft_in_valid),
    .soft_in_frame  (soft_in_frame),
    .soft_out_data  (soft_out_data),
    .soft_out_valid (soft_out_valid),
    .soft_out_frame (soft_out_frame)
  );

  // apb and registers
  bte_apb apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err)
  );

  bte_regs regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strb        (req_strb),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err),
    .enable          (enable),
    .pattern         (pattern),
    .k1              (k1),
    .k2              (k2),
    .mu_shift        (mu_shift),
    .resend_req      (resend_req),
    .resend_term     (resend_term),
    .cycle_count     (cycle_count),
    .mono_busy       (mono_busy),
    .loop_busy       (loop_busy),
    .lms_busy        (lms_busy),
    .sender_busy     (sender_busy),
    .slots_used      (slots_used),
    .angle_valid     (angle_valid),
    .tap_valid       (terminal_tap_valid),
    .cut_count_pulse (cut_count_pulse),
    .drop_pulse      (drop_pulse),
    .late_pulse      (late_pulse),
    .bank_win_req    (bank_win_req),
    .bank_win_bank   (bank_win_bank),
    .bank_win_addr   (bank_win_addr),
    .bank_win_done   (bank_win_done),
    .bank_win_rdata  (bank_win_rdata),
    .recip_win_req   (recip_win_req),
    .recip_win_write (recip_win_write),
    .recip_win_addr  (recip_win_addr),
    .recip_win_wdata (recip_win_wdata),
    .recip_win_done  (recip_win_done),
    .recip_win_rdata (recip_win_rdata),
    .angle_win_req   (angle_win_req),
    .angle_win_addr  (angle_win_addr),
    .angle_win_done  (angle_win_done),
    .angle_win_rdata (angle_win_rdata),
    .tap_win_req     (tap_win_req),
    .tap_win_addr    (tap_win_addr),
    .tap_win_done    (tap_win_done),
    .tap_win_rdata   (tap_win_rdata)
  );

  // tracking
  bte_pilot_in pilot_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .pattern         (pattern),
    .pil_valid       (pil_valid),
    .pil_term        (pil_term),
    .pil_beam        (pil_beam),
    .pil_data        (pil_data),
    .beat_valid      (beat_valid),
    .beat_term       (beat_term),
    .beat_beam       (beat_beam),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_sign       (beat_sign),
    .block_cut       (block_cut),
    .cut_count_pulse (cut_count_pulse)
  );

  bte_correlator #(
    .LAGS (LAGS)
  ) correlator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_term     (beat_term),
    .beat_beam     (beat_beam),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_sign     (beat_sign),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_bank  (bank_wr_bank),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .block_done    (block_done),
    .block_term    (block_term),
    .block_beam    (block_beam)
  );

  bte_beam_banks beam_banks (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_bank      (bank_wr_bank),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .mono_rd_valid     (mono_rd_valid),
    .mono_rd_axis      (mono_rd_axis),
    .mono_rd_addr      (mono_rd_addr),
    .mono_rd_grant     (mono_rd_grant),
    .mono_rd_data_axis (mono_rd_data_axis),
    .mono_rd_data_a    (mono_rd_data_a),
    .mono_rd_data_b    (mono_rd_data_b),
    .win_req           (bank_win_req),
    .win_bank          (bank_win_bank),
    .win_addr          (bank_win_addr),
    .win_done          (bank_win_done),
    .win_rdata         (bank_win_rdata)
  );

  bte_monopulse #(
    .LAGS (LAGS)
  ) monopulse (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .block_done        (block_done),
    .block_term        (block_term),
    .block_beam        (block_beam),
    .mono_rd_valid     (mono_rd_valid),
    .mono_rd_axis      (mono_rd_axis),
    .mono_rd_addr      (mono_rd_addr),
    .mono_rd_grant     (mono_rd_grant),
    .mono_rd_data_axis (mono_rd_data_axis),
    .mono_rd_data_a    (mono_rd_data_a),
    .mono_rd_data_b    (mono_rd_data_b),
    .win_req           (recip_win_req),
    .win_write         (recip_win_write),
    .win_addr          (recip_win_addr),
    .win_wdata         (recip_win_wdata),
    .win_done          (recip_win_done),
    .win_rdata         (recip_win_rdata),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_term          (err_term),
    .err_az            (err_az),
    .err_el            (err_el),
    .busy              (mono_busy)
  );

  bte_angle_loop angle_loop (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .err_term    (err_term),
    .err_az      (err_az),
    .err_el      (err_el),
    .k1          (k1),
    .k2          (k2),
    .win_req     (angle_win_req),
    .win_addr    (angle_win_addr),
    .win_done    (angle_win_done),
    .win_rdata   (angle_win_rdata),
    .steer_valid (steer_valid),
    .steer_ready (steer_ready),
    .steer_term  (steer_term),
    .steer_az    (steer_az),
    .steer_el    (steer_el),
    .angle_valid (angle_valid),
    .busy        (loop_busy)
  );

  // training
  bte_capture capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_term    (beat_term),
    .beat_beam    (beat_beam),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_sign    (beat_sign),
    .block_cut    (block_cut),
    .cycle_count  (cycle_count),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_slot  (cap_rd_slot),
    .cap_rd_word  (cap_rd_word),
    .cap_rd_grant (cap_rd_grant),
    .cap_rd_data  (cap_rd_data),
    .blk_valid    (blk_valid),
    .blk_slot     (blk_slot),
    .blk_term     (blk_term),
    .blk_stamp    (blk_stamp),
    .blk_aged     (blk_aged),
    .blk_take     (blk_take),
    .slot_free    (slot_free),
    .drop_pulse   (drop_pulse),
    .slots_used   (slots_used)
  );

  bte_lms lms (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_slot  (cap_rd_slot),
    .cap_rd_word  (cap_rd_word),
    .cap_rd_grant (cap_rd_grant),
    .cap_rd_data  (cap_rd_data),
    .blk_valid    (blk_valid),
    .blk_slot     (blk_slot),
    .blk_term     (blk_term),
    .blk_stamp    (blk_stamp),
    .blk_aged     (blk_aged),
    .cycle_count  (cycle_count),
    .blk_take     (blk_take),
    .slot_free    (slot_free),
    .pattern      (pattern),
    .mu_shift     (mu_shift),
    .wb_req       (wb_req),
    .wb_grant     (wb_grant),
    .rt_wr_valid  (rt_wr_valid),
    .rt_wr_addr   (rt_wr_addr),
    .rt_wr_data   (rt_wr_data),
    .wb_done      (wb_done),
    .wb_term      (wb_term),
    .wb_stamp     (wb_stamp),
    .wb_aged      (wb_aged),
    .tap_valid    (terminal_tap_valid),
    .busy         (lms_busy)
  );

  bte_tap_sender tap_sender (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .enable             (enable),
    .wb_req             (wb_req),
    .wb_grant           (wb_grant),
    .rt_wr_valid        (rt_wr_valid),
    .rt_wr_addr         (rt_wr_addr),
    .rt_wr_data         (rt_wr_data),
    .wb_done            (wb_done),
    .wb_term            (wb_term),
    .wb_stamp           (wb_stamp),
    .wb_aged            (wb_aged),
    .resend_req         (resend_req),
    .resend_term        (resend_term),
    .terminal_tap_valid (terminal_tap_valid),
    .cycle_count        (cycle_count),
    .win_req            (tap_win_req),
    .win_addr           (tap_win_addr),
    .win_done           (tap_win_done),
    .win_rdata          (tap_win_rdata),
    .tap_valid          (tap_valid),
    .tap_last           (tap_last),
    .tap_term           (tap_term),
    .tap_index          (tap_index),
    .tap_data           (tap_data),
    .tap_parity         (tap_parity),
    .late_pulse         (late_pulse),
    .busy               (sender_busy)
  );

endmodule
