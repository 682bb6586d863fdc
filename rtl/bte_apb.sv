module bte_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic [3:0]  core_wait;
  logic        core_up;
  logic        apb_up;
  logic        apb_settled;
  logic        core_running;
  logic        apb_running;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        core_request_toggle;
  logic        core_busy;
  logic        take_request;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic        unused_address_bits;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic [31:0] response_rdata;
  logic        response_err;

  // reset state of each domain, sent from a flop
  // core_up stays low for 16 cycles after the core reset, so that even a short core reset is seen by
  // the apb side and its toggle is cleared before the core takes a request again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_wait <= 4'd0;
      core_up   <= 1'b0;
    end else begin
      if (core_wait != 4'd15) begin
        core_wait <= core_wait + 4'd1;
      end
      core_up <= core_wait == 4'd15;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_up      <= 1'b0;
      apb_settled <= 1'b0;
    end else begin
      apb_up      <= 1'b1;
      apb_settled <= apb_up;
    end
  end

  // other domain's reset, seen on the apb side
  bte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .in    (core_up),
    .out   (core_running)
  );

  bte_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .in    (acknowledge_toggle),
    .out   (acknowledge_seen)
  );

  // apb slave
  // after an apb reset an access waits for apb_settled, when core_running shows the core again
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state      <= IDLE;
      request_toggle <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      case (apb_state)
        IDLE: begin
          if (apb_psel && apb_settled && !core_running) begin
            apb_state   <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (apb_psel && apb_settled) begin
            apb_state      <= WAIT;
            request_toggle <= !request_toggle;
          end
        end

        WAIT: begin
          if (!core_running) begin
            apb_state   <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_seen == request_toggle) begin
            apb_state   <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_err;
            apb_prdata  <= response_rdata;
          end
        end

        default: begin
          if (apb_penable || !apb_psel) begin
            apb_state   <= IDLE;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
          end
        end
      endcase

      // core reset clears the toggle ahead of everything
      if (!core_running) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // held request, no reset so that a reset never disturbs it while the core samples it
  always_ff @(posedge pclk) begin
    if (apb_state == IDLE && apb_psel && apb_settled && core_running) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[15:2];
      hold_wdata <= apb_pwdata;
      hold_strb  <= apb_pstrb;
    end
  end

  // other domain's reset, seen on the core side
  bte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (apb_up),
    .out   (apb_running)
  );

  bte_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (request_toggle),
    .out   (core_request_toggle)
  );

  // core side handshake
  assign take_request = core_up && apb_running && !core_busy && core_request_toggle != request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      core_busy          <= 1'b0;
      req_valid          <= 1'b0;
    end else begin
      req_valid <= take_request;

      if (take_request) begin
        request_seen <= core_request_toggle;
        core_busy    <= 1'b1;
      end else if (rsp_valid) begin
        core_busy <= 1'b0;
      end

      if (rsp_valid) begin
        acknowledge_toggle <= request_seen;
      end

      // an apb reset clears the toggles, so the answer to an access in service acknowledges nothing
      if (!apb_running) begin
        request_seen       <= 1'b0;
        acknowledge_toggle <= 1'b0;
      end
    end
  end

  // response held for the apb side, no reset for the same reason as the request
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      response_rdata <= rsp_rdata;
      response_err   <= rsp_err;
    end
  end

  // byte address, word accesses only
  assign unused_address_bits = ^apb_paddr[1:0];

  assign req_write = hold_write;
  assign req_addr  = hold_addr;
  assign req_wdata = hold_wdata;
  assign req_strb  = hold_strb;

endmodule
