module bte_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [4:0]  beat_term,
  input  logic [2:0]  beat_beam,
  input  logic [5:0]  beat_index,
  input  logic [47:0] beat_data,
  input  logic [3:0]  beat_sign,
  input  logic        block_cut,
  input  logic [15:0] cycle_count,
  input  logic        cap_rd_req,
  input  logic [2:0]  cap_rd_slot,
  input  logic [5:0]  cap_rd_word,
  output logic        cap_rd_grant,
  output logic [47:0] cap_rd_data,
  output logic        blk_valid,
  output logic [2:0]  blk_slot,
  output logic [4:0]  blk_term,
  output logic [15:0] blk_stamp,
  output logic        blk_aged,
  input  logic        blk_take,
  input  logic        slot_free,
  output logic        drop_pulse,
  output logic [3:0]  slots_used
);

  logic        boresight;
  logic        block_start;
  logic        block_end;
  logic        filling;
  logic        dropping;
  logic [7:0]  occupied;
  logic [2:0]  fill_slot;
  logic [2:0]  take_slot;
  logic [2:0]  free_slot;
  logic [3:0]  waiting;
  logic        accept;
  logic        next_busy;
  logic        complete;

  logic [7:0][4:0]  slot_term;
  logic [7:0][15:0] slot_stamp;
  logic [7:0]       slot_aged;

  logic        write_valid;
  logic        write_memory;
  logic [7:0]  write_address;
  logic [47:0] write_data;
  logic [1:0]  read_memory;
  logic [47:0] rdata_a;
  logic [47:0] rdata_b;

  // block framing
  assign boresight = beat_valid && (beat_beam == 3'd0);
  assign block_start = boresight && (beat_index == 6'd0);
  assign block_end = boresight && (beat_index == 6'd63);
  assign next_busy = occupied[fill_slot] && !(slot_free && (free_slot == fill_slot));
  assign accept = boresight && (block_start ? !next_busy : filling);
  assign complete = accept && block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      dropping <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= 1'b0;
      if (block_start) begin
        filling <= !next_busy;
        dropping <= next_busy;
      end else if (block_cut) begin
        filling <= 1'b0;
        dropping <= 1'b0;
      end else if (block_end) begin
        // a dropped block is counted once complete, a cut one only as cut
        filling <= 1'b0;
        dropping <= 1'b0;
        drop_pulse <= dropping;
      end
    end
  end

  // slot ring, a cut block leaves its slot to the next block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      fill_slot <= '0;
      take_slot <= '0;
      free_slot <= '0;
      waiting <= '0;
      slots_used <= '0;
    end else begin
      if (complete) begin
        occupied[fill_slot] <= 1'b1;
        fill_slot <= fill_slot + 3'd1;
      end
      if (slot_free) begin
        occupied[free_slot] <= 1'b0;
        free_slot <= free_slot + 3'd1;
      end
      if (blk_take)
        take_slot <= take_slot + 3'd1;
      waiting <= waiting + 4'(complete) - 4'(blk_take);
      slots_used <= 4'($countones(occupied)) + 4'(filling);
    end
  end

  // terminal and stamp of each complete block
  for (genvar index = 0; index < 8; index++) begin : slot_tag
    logic        tag_clock;
    logic [4:0]  stored_term;
    logic [15:0] stored_stamp;

    bte_clock_gate tag_gate (
      .clk       (clk),
      .enable    (complete && (fill_slot == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      stored_term <= beat_term;
      stored_stamp <= cycle_count;
    end

    // the age check runs on the free clock while the block waits, see the tap sender
    logic stored_aged;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        stored_aged <= 1'b0;
      else if (complete && (fill_slot == 3'(index)))
        stored_aged <= 1'b0;
      else if (cycle_count[15:12] == stored_stamp[15:12] + 4'd2)
        stored_aged <= 1'b1;
    end

    assign slot_term[index] = stored_term;
    assign slot_stamp[index] = stored_stamp;
    assign slot_aged[index] = stored_aged;
  end

  assign blk_valid = (waiting != 4'd0);
  assign blk_slot = take_slot;
  assign blk_term = slot_term[take_slot];
  assign blk_stamp = slot_stamp[take_slot];
  assign blk_aged = slot_aged[take_slot];

  // write stage in front of the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_memory <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= accept;
      write_memory <= fill_slot[0];
      write_address <= {fill_slot[2:1], beat_index};
    end
  end

  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  // memory ports, capture write first
  assign cap_rd_grant = cap_rd_req && !(write_valid && (write_memory == cap_rd_slot[0]));

  bte_sram_256x48 capture_a (
    .clk   (clk),
    .en    ((write_valid && !write_memory) || (cap_rd_grant && !cap_rd_slot[0])),
    .write (write_valid && !write_memory),
    .addr  ((write_valid && !write_memory) ? write_address : {cap_rd_slot[2:1], cap_rd_word}),
    .wdata (write_data),
    .rdata (rdata_a)
  );

  bte_sram_256x48 capture_b (
    .clk   (clk),
    .en    ((write_valid && write_memory) || (cap_rd_grant && cap_rd_slot[0])),
    .write (write_valid && write_memory),
    .addr  ((write_valid && write_memory) ? write_address : {cap_rd_slot[2:1], cap_rd_word}),
    .wdata (write_data),
    .rdata (rdata_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_memory <= '0;
    else
      read_memory <= {read_memory[0], cap_rd_slot[0]};
  end

  assign cap_rd_data = read_memory[1] ? rdata_b : rdata_a;

endmodule
