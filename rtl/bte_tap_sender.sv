module bte_tap_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        wb_req,
  output logic        wb_grant,
  input  logic        rt_wr_valid,
  input  logic [7:0]  rt_wr_addr,
  input  logic [63:0] rt_wr_data,
  input  logic        wb_done,
  input  logic [4:0]  wb_term,
  input  logic [15:0] wb_stamp,
  input  logic        wb_aged,

  input  logic        resend_req,
  input  logic [4:0]  resend_term,
  input  logic [31:0] terminal_tap_valid,
  input  logic [15:0] cycle_count,

  input  logic        win_req,
  input  logic [7:0]  win_addr,
  output logic        win_done,
  output logic [63:0] win_rdata,

  output logic        tap_valid,
  output logic        tap_last,
  output logic [4:0]  tap_term,
  output logic [3:0]  tap_index,
  output logic [31:0] tap_data,
  output logic [4:0]  tap_parity,

  output logic        late_pulse,
  output logic        busy
);

  logic [31:0] pending;
  logic        first_valid;
  logic [4:0]  first_term;
  logic [15:0] first_stamp;
  logic        first_aged;
  logic        writeback_active;

  logic        sending;
  logic [4:0]  step;
  logic [4:0]  send_term;
  logic        send_unit;
  logic        send_measure;
  logic [15:0] send_stamp;
  logic        send_aged;

  logic        start;
  logic [4:0]  lowest_term;
  logic [4:0]  start_term;
  logic [31:0] set_mask;
  logic [31:0] clear_mask;

  logic        window_pending;
  logic [7:0]  window_addr;
  logic        window_read;
  logic [1:0]  window_return;

  logic        send_read;
  logic        memory_en;
  logic [7:0]  memory_addr;
  logic [63:0] memory_rdata;

  logic        beat;
  logic [3:0]  beat_index;
  logic [31:0] beat_data;
  logic [31:0] hold_upper;
  logic [15:0] elapsed;

  // lowest waiting terminal
  always_comb begin
    lowest_term = 5'd0;
    for (int t = 31; t >= 0; t--) begin
      if (pending[t]) begin
        lowest_term = 5'(t);
      end
    end
  end

  // write-back and sending exclude each other as whole sets
  assign wb_grant = wb_req && !sending && !writeback_active && !first_valid;
  assign start = enable && !sending && !writeback_active && !wb_grant && (first_valid || pending != 32'd0);
  assign start_term = first_valid ? first_term : lowest_term;

  always_comb begin
    set_mask = 32'd0;
    clear_mask = 32'd0;
    if (resend_req) begin
      set_mask[resend_term] = 1'b1;
    end
    if (start) begin
      clear_mask[start_term] = 1'b1;
    end
  end

  // request bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 32'd0;
      first_valid      <= 1'b0;
      first_term       <= 5'd0;
      first_stamp      <= 16'd0;
      first_aged       <= 1'b0;
      writeback_active <= 1'b0;
    end else begin
      pending <= (pending | set_mask) & ~clear_mask;

      if (wb_grant) begin
        writeback_active <= 1'b1;
      end else if (wb_done) begin
        writeback_active <= 1'b0;
      end

      if (wb_done) begin
        first_valid <= 1'b1;
        first_term  <= wb_term;
        first_stamp <= wb_stamp;
        first_aged  <= wb_aged || (cycle_count[15:12] == wb_stamp[15:12] + 4'd2);
      end else begin
        if (start) begin
          first_valid <= 1'b0;
        end
        if (cycle_count[15:12] == first_stamp[15:12] + 4'd2) begin
          first_aged <= 1'b1;
        end
      end
    end
  end

  // update sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      step         <= 5'd0;
      send_term    <= 5'd0;
      send_unit    <= 1'b0;
      send_measure <= 1'b0;
      send_stamp   <= 16'd0;
      send_aged    <= 1'b0;
    end else if (start) begin
      sending      <= 1'b1;
      step         <= 5'd0;
      send_term    <= start_term;
      send_unit    <= !terminal_tap_valid[start_term];
      send_measure <= first_valid;
      send_stamp   <= first_stamp;
      send_aged    <= first_aged || (cycle_count[15:12] == first_stamp[15:12] + 4'd2);
    end else if (sending) begin
      step <= step + 5'd1;
      if (step == 5'd17) begin
        sending <= 1'b0;
      end
      if (cycle_count[15:12] == send_stamp[15:12] + 4'd2) begin
        send_aged <= 1'b1;
      end
    end
  end

  // window reads wait for the engine
  assign window_read = window_pending && !sending && !writeback_active && !wb_grant && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_addr    <= 8'd0;
      window_return  <= 2'b00;
    end else begin
      if (win_req) begin
        window_pending <= 1'b1;
        window_addr    <= win_addr;
      end else if (window_read) begin
        window_pending <= 1'b0;
      end
      window_return <= {window_return[0], window_read};
    end
  end

  assign win_done  = window_return[1];
  assign win_rdata = memory_rdata;

  // rounded-tap memory, one read every second step
  assign send_read   = sending && !step[0] && step <= 5'd14;
  assign memory_en   = rt_wr_valid || send_read || window_read;
  assign memory_addr = rt_wr_valid ? rt_wr_addr : send_read ? {send_term, step[3:1]} : window_addr;

  bte_sram_256x64 rounded_taps (
    .clk   (clk),
    .en    (memory_en),
    .write (rt_wr_valid),
    .addr  (memory_addr),
    .wdata (rt_wr_data),
    .rdata (memory_rdata)
  );

  // beat k leaves the output register at step k+3
  assign beat       = sending && step >= 5'd2;
  assign beat_index = 4'(step - 5'd2);

  always_comb begin
    if (send_unit) begin
      beat_data = beat_index == 4'd8 ? {16'd4096, 16'd0} : 32'd0;
    end else if (!step[0]) begin
      beat_data = {memory_rdata[15:0], memory_rdata[31:16]};
    end else begin
      beat_data = {hold_upper[15:0], hold_upper[31:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat && !step[0]) begin
      hold_upper <= memory_rdata[63:32];
    end
  end

  // tap bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid     <= 1'b0;
      tap_last      <= 1'b0;
      tap_term      <= 5'd0;
      tap_index     <= 4'd0;
      tap_data      <= 32'd0;
      tap_parity    <= 5'd0;
    end else if (beat) begin
      tap_valid     <= 1'b1;
      tap_last      <= beat_index == 4'd15;
      tap_term      <= send_term;
      tap_index     <= beat_index;
      tap_data      <= beat_data;
      tap_parity[0] <= ^beat_data[7:0];
      tap_parity[1] <= ^beat_data[15:8];
      tap_parity[2] <= ^beat_data[23:16];
      tap_parity[3] <= ^beat_data[31:24];
      tap_parity[4] <= ^{send_term, beat_index};
    end else begin
      tap_valid     <= 1'b0;
      tap_last      <= 1'b0;
      tap_term      <= 5'd0;
      tap_index     <= 4'd0;
      tap_data      <= 32'd0;
      tap_parity    <= 5'd0;
    end
  end

  // late retrain, port to port
  // the last pilot beat is at the pil_ pins in cycle p and reaches capture in p+2, where the stamp
  // is taken, so stamp = count(p) + 2. tap_last is loaded in cycle l-1 and is at the tap_ pins in l.
  // l - p = count(l-1) - stamp + 3, so the retrain is late when count(l-1) - stamp > 2097.
  // The 16-bit difference wraps after 65,536 cycles, so every register that holds a stamp also
  // keeps an aged flag. It is set once the count's top four bits reach the stamp's plus two,
  // which happens between 4,097 and 8,192 cycles after the stamp and lasts 4,096 cycles, and it
  // travels with the stamp from the capture slot through the trainer to this check.
  assign elapsed = cycle_count - send_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pulse <= 1'b0;
    end else begin
      late_pulse <= sending && step == 5'd17 && send_measure && (send_aged || elapsed > 16'd2097);
    end
  end

  assign busy = sending || writeback_active || first_valid || pending != 32'd0;

endmodule
