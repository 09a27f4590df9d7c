module pfx_parse
  import niter_pfx_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic rx_valid,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic [BEAT_DWS-1:0] rx_sop,
  input  logic [BEAT_DWS-1:0] rx_eop,
  input  logic [4*SLOTS-1:0] rx_egress,
  output beat_t beat3,
  output slot_parse_t [SLOTS-1:0] parse3,
  output logic lookup_next
);

  // two local prefixes, four end-to-end prefixes and a four-DW header
  localparam int WALK_DWS = 10;
  localparam int WALK_WINDOW = BEAT_DWS + WALK_DWS - 1;
  localparam int LATE_START = BEAT_DWS - WALK_DWS + 1;
  localparam int SCAN_LEVELS = 4;

  // header DW 0 lies at most six prefixes behind the start
  localparam int HEADER_SPAN = BEAT_DWS + 6;
  localparam int PASID_SPAN = BEAT_DWS + 5;
  localparam int EXTRACT_DWS = HEADER_SPAN + 1;

  // prefix class of each received DW
  logic [BEAT_DWS-1:0][1:0] rx_class;

  always_comb begin
    for (int dw = 0; dw < BEAT_DWS; dw++) begin
      if (rx_data[32*dw+29 +: 3] != 3'b100) begin
        rx_class[dw] = CLASS_OTHER;
      end else if (rx_data[32*dw+28]) begin
        rx_class[dw] = CLASS_E2E;
      end else begin
        rx_class[dw] = CLASS_LOCAL;
      end
    end
  end

  // R0 rx
  logic r0_valid;
  logic r0_gclk;
  logic [BEAT_BITS-1:0] r0_data;
  logic [BEAT_DWS-1:0] r0_sop;
  logic [BEAT_DWS-1:0] r0_eop;
  logic [SLOTS-1:0][3:0] r0_egress;
  logic [BEAT_DWS-1:0][1:0] r0_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= rx_valid;
    end
  end

  pfx_clock_gate u_r0_gate (
    .clk(clk),
    .enable(rx_valid),
    .scan_en(scan_en),
    .gclk(r0_gclk)
  );

  always_ff @(posedge r0_gclk) begin
    r0_data <= rx_data;
    r0_sop <= rx_sop;
    r0_eop <= rx_eop;
    r0_egress <= rx_egress;
    r0_class <= rx_class;
  end

  // rank of each start, as a thermometer count of the starts up to each DW
  function automatic logic [SLOTS-1:0] count_sum(logic [SLOTS-1:0] low, logic [SLOTS-1:0] high);
    logic [SLOTS:0] low_at_least;
    logic [SLOTS:0] high_at_least;
    logic [SLOTS-1:0] sum;
    low_at_least = {low, 1'b1};
    high_at_least = {high, 1'b1};
    for (int count = 1; count <= SLOTS; count++) begin
      sum[count-1] = 1'b0;
      for (int part = 0; part <= count; part++) begin
        sum[count-1] = sum[count-1] | (low_at_least[part] & high_at_least[count-part]);
      end
    end
    return sum;
  endfunction

  logic [SCAN_LEVELS:0][BEAT_DWS-1:0][SLOTS-1:0] start_count;
  logic [BEAT_DWS-1:0][SLOTS:0] starts_below;
  logic [SLOTS-1:0][BEAT_DWS-1:0] slot_start;
  logic [BEAT_DWS-1:0] start_assigned;

  always_comb begin
    start_count = '0;
    for (int dw = 0; dw < BEAT_DWS; dw++) begin
      start_count[0][dw] = SLOTS'(r0_sop[dw]);
    end
    for (int level = 0; level < SCAN_LEVELS; level++) begin
      for (int dw = 0; dw < BEAT_DWS; dw++) begin
        if (dw >= (1 << level)) begin
          start_count[level+1][dw] = count_sum(start_count[level][dw-(1<<level)], start_count[level][dw]);
        end else begin
          start_count[level+1][dw] = start_count[level][dw];
        end
      end
    end
  end

  always_comb begin
    starts_below[0] = (SLOTS+1)'(1);
    for (int dw = 1; dw < BEAT_DWS; dw++) begin
      starts_below[dw] = {start_count[SCAN_LEVELS][dw-1], 1'b1};
    end
    start_assigned = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int dw = 0; dw < BEAT_DWS; dw++) begin
        slot_start[slot][dw] = r0_sop[dw] & starts_below[dw][slot] & ~starts_below[dw][slot+1];
      end
      start_assigned = start_assigned | slot_start[slot];
    end
  end

  // live mask, carrying an open TLP across beats as a carry scan
  logic open_state;
  logic [SCAN_LEVELS:0][BEAT_DWS-1:0] open_generate;
  logic [SCAN_LEVELS:0][BEAT_DWS-1:0] open_propagate;
  logic [BEAT_DWS-1:0] open_through;
  logic [BEAT_DWS-1:0] live;
  logic needs_next;

  always_comb begin
    open_generate = '0;
    open_propagate = '0;
    open_generate[0] = r0_sop & ~r0_eop;
    open_propagate[0] = ~r0_eop;
    for (int level = 0; level < SCAN_LEVELS; level++) begin
      for (int dw = 0; dw < BEAT_DWS; dw++) begin
        if (dw >= (1 << level)) begin
          open_generate[level+1][dw] = open_generate[level][dw] | (open_propagate[level][dw] & open_generate[level][dw-(1<<level)]);
          open_propagate[level+1][dw] = open_propagate[level][dw] & open_propagate[level][dw-(1<<level)];
        end else begin
          open_generate[level+1][dw] = open_generate[level][dw];
          open_propagate[level+1][dw] = open_propagate[level][dw];
        end
      end
    end
    open_through = open_generate[SCAN_LEVELS] | (open_propagate[SCAN_LEVELS] & {BEAT_DWS{open_state}});
    live = r0_sop | {open_through[BEAT_DWS-2:0], open_state};
  end

  // the walk of a late start that runs on past the beat needs the next beat
  assign needs_next = open_through[BEAT_DWS-1] & |r0_sop[BEAT_DWS-1:LATE_START];

  // R1 window
  logic r1_valid;
  logic r1_gclk;
  logic hold;
  logic [BEAT_BITS-1:0] r1_data;
  logic [BEAT_DWS-1:0] r1_sop;
  logic [BEAT_DWS-1:0] r1_eop;
  logic [BEAT_DWS-1:0] r1_live;
  logic [BEAT_DWS-1:0][1:0] r1_class;
  logic [SLOTS-1:0][BEAT_DWS-1:0] r1_start;
  logic [SLOTS-1:0][3:0] r1_egress;
  logic r1_needs_next;

  assign hold = r1_valid & r1_needs_next & ~r0_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      open_state <= 1'b0;
    end else begin
      r1_valid <= r0_valid | hold;
      if (r0_valid) begin
        open_state <= open_through[BEAT_DWS-1];
      end
    end
  end

  // R0 is empty whenever R1 holds, so R1 loads exactly when R0 has a beat
  pfx_clock_gate u_r1_gate (
    .clk(clk),
    .enable(r0_valid),
    .scan_en(scan_en),
    .gclk(r1_gclk)
  );

  always_ff @(posedge r1_gclk) begin
    r1_data <= r0_data;
    r1_sop <= r0_sop;
    r1_eop <= r0_eop;
    r1_live <= live;
    r1_class <= r0_class;
    r1_start <= slot_start;
    r1_egress <= r0_egress;
    r1_needs_next <= needs_next;
  end

  // walk window: beat N in R1, then the head of beat N+1 in R0
  logic [WALK_WINDOW-1:0][31:0] window_word;
  logic [WALK_WINDOW-1:0][1:0] window_class;
  logic [WALK_WINDOW-1:0] window_last;
  logic [WALK_WINDOW-1:0] window_local;
  logic [WALK_WINDOW-1:0] window_e2e;
  logic [WALK_WINDOW-1:0] window_four;
  logic [WALK_WINDOW-1:0] window_bit16;
  logic [WALK_WINDOW-1:0][7:0] window_type;

  assign window_word = {r0_data[32*(WALK_WINDOW-BEAT_DWS)-1:0], r1_data};
  assign window_class = {r0_class[WALK_WINDOW-BEAT_DWS-1:0], r1_class};
  assign window_last = {r0_eop[WALK_WINDOW-BEAT_DWS-1:0], r1_eop};

  // prefix type, one-hot in the order of the allowed-types mask, bit 7 reserved
  always_comb begin
    for (int dw = 0; dw < WALK_WINDOW; dw++) begin
      window_local[dw] = window_class[dw] == CLASS_LOCAL;
      window_e2e[dw] = window_class[dw] == CLASS_E2E;
      window_four[dw] = window_word[dw][29];
      window_bit16[dw] = window_word[dw][16];
      window_type[dw] = '0;
      if (window_local[dw]) begin
        case (window_word[dw][27:24])
          4'b0000: window_type[dw][ALLOW_LOCAL_MRIOV] = 1'b1;
          4'b1110: window_type[dw][ALLOW_LOCAL_VENDOR0] = 1'b1;
          4'b1111: window_type[dw][ALLOW_LOCAL_VENDOR1] = 1'b1;
          default: window_type[dw][7] = 1'b1;
        endcase
      end
      if (window_e2e[dw]) begin
        case (window_word[dw][27:24])
          4'b0001: window_type[dw][ALLOW_E2E_PASID] = 1'b1;
          4'b0000: window_type[dw][ALLOW_E2E_TPH] = 1'b1;
          4'b1110: window_type[dw][ALLOW_E2E_VENDOR0] = 1'b1;
          4'b1111: window_type[dw][ALLOW_E2E_VENDOR1] = 1'b1;
          default: window_type[dw][7] = 1'b1;
        endcase
      end
    end
  end

  // one walk per start position, then each slot takes the walk of its start.
  // slot k starts at DW k or later, so the loops below skip the positions it can never take.
  logic [BEAT_DWS-1:0] walk_malformed;
  logic [BEAT_DWS-1:0][1:0] walk_local_count;
  logic [BEAT_DWS-1:0][2:0] walk_e2e_count;
  logic [BEAT_DWS-1:0][6:0] walk_prefix_seen;
  logic [BEAT_DWS-1:0] walk_prefix_reserved;
  logic [BEAT_DWS-1:0][6:0] walk_header;
  logic [BEAT_DWS-1:0][5:0] walk_pasid;
  logic [BEAT_DWS-1:0] walk_st8;

  for (genvar position = 0; position < BEAT_DWS; position++) begin : g_walk
    pfx_walk u_walk (
      .local_prefix(window_local[position +: WALK_DWS]),
      .e2e_prefix(window_e2e[position +: WALK_DWS]),
      .last(window_last[position +: WALK_DWS]),
      .four_dw(window_four[position +: WALK_DWS]),
      .prefix_type(window_type[position +: 6]),
      .type_bit16(window_bit16[position +: 6]),
      .malformed(walk_malformed[position]),
      .local_count(walk_local_count[position]),
      .e2e_count(walk_e2e_count[position]),
      .prefix_seen(walk_prefix_seen[position]),
      .prefix_reserved(walk_prefix_reserved[position]),
      .header(walk_header[position]),
      .pasid(walk_pasid[position]),
      .st8(walk_st8[position])
    );
  end

  logic [SLOTS-1:0] slot_malformed;
  logic [SLOTS-1:0][1:0] slot_local_count;
  logic [SLOTS-1:0][2:0] slot_e2e_count;
  logic [SLOTS-1:0][6:0] slot_prefix_seen;
  logic [SLOTS-1:0] slot_prefix_reserved;
  logic [SLOTS-1:0][HEADER_SPAN-1:0] slot_header;
  logic [SLOTS-1:0][PASID_SPAN-1:0] slot_pasid;
  logic [SLOTS-1:0] slot_st8;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_malformed[slot] = 1'b0;
      slot_local_count[slot] = '0;
      slot_e2e_count[slot] = '0;
      slot_prefix_seen[slot] = '0;
      slot_prefix_reserved[slot] = 1'b0;
      slot_header[slot] = '0;
      slot_pasid[slot] = '0;
      slot_st8[slot] = 1'b0;
      for (int position = slot; position < BEAT_DWS; position++) begin
        slot_malformed[slot] = slot_malformed[slot] | (r1_start[slot][position] & walk_malformed[position]);
        slot_local_count[slot] = slot_local_count[slot] | ({2{r1_start[slot][position]}} & walk_local_count[position]);
        slot_e2e_count[slot] = slot_e2e_count[slot] | ({3{r1_start[slot][position]}} & walk_e2e_count[position]);
        slot_prefix_seen[slot] = slot_prefix_seen[slot] | ({7{r1_start[slot][position]}} & walk_prefix_seen[position]);
        slot_prefix_reserved[slot] = slot_prefix_reserved[slot] | (r1_start[slot][position] & walk_prefix_reserved[position]);
        slot_st8[slot] = slot_st8[slot] | (r1_start[slot][position] & walk_st8[position]);
        for (int offset = 0; offset < 7; offset++) begin
          slot_header[slot][position+offset] = slot_header[slot][position+offset] | (r1_start[slot][position] & walk_header[position][offset]);
        end
        for (int offset = 0; offset < 6; offset++) begin
          slot_pasid[slot][position+offset] = slot_pasid[slot][position+offset] | (r1_start[slot][position] & walk_pasid[position][offset]);
        end
      end
    end
  end

  // R2 walk
  beat_t beat1;
  beat_t beat2;
  logic [SLOTS-1:0] r2_slot_valid;
  logic [SLOTS-1:0][BEAT_DWS-1:0] r2_start;
  logic [SLOTS-1:0][3:0] r2_egress;
  logic [SLOTS-1:0] r2_malformed;
  logic [SLOTS-1:0][1:0] r2_local_count;
  logic [SLOTS-1:0][2:0] r2_e2e_count;
  logic [SLOTS-1:0][6:0] r2_prefix_seen;
  logic [SLOTS-1:0] r2_prefix_reserved;
  logic [SLOTS-1:0][HEADER_SPAN-1:0] r2_header;
  logic [SLOTS-1:0][PASID_SPAN-1:0] r2_pasid;
  logic [SLOTS-1:0] r2_st8;

  always_comb begin
    beat1.valid = r1_valid & ~hold;
    beat1.sop = r1_sop;
    beat1.eop = r1_eop;
    beat1.live = r1_live;
    beat1.data = r1_data;
  end

  pfx_beat_register u_beat2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .d(beat1),
    .q(beat2)
  );

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        r2_slot_valid[slot] <= 1'b0;
      end else begin
        r2_slot_valid[slot] <= beat1.valid & |(r1_start[slot] >> slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    r2_start <= r1_start;
    r2_egress <= r1_egress;
    r2_malformed <= slot_malformed;
    r2_local_count <= slot_local_count;
    r2_e2e_count <= slot_e2e_count;
    r2_prefix_seen <= slot_prefix_seen;
    r2_prefix_reserved <= slot_prefix_reserved;
    r2_header <= slot_header;
    r2_pasid <= slot_pasid;
    r2_st8 <= slot_st8;
  end

  // extract window: beat N in R2, then the head of beat N+1 in R1
  logic [EXTRACT_DWS-1:0][31:0] extract_word;
  logic [SLOTS-1:0][31:0] header0;
  logic [SLOTS-1:0][31:0] header1;
  logic [SLOTS-1:0][31:0] pasid_word;
  logic [SLOTS-1:0][31:0] first_word;
  logic [SLOTS-1:0][31:0] second_word;
  logic [SLOTS-1:0][3:0] start_position;

  assign extract_word = {r1_data[32*(EXTRACT_DWS-BEAT_DWS)-1:0], beat2.data};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      header0[slot] = '0;
      header1[slot] = '0;
      pasid_word[slot] = '0;
      first_word[slot] = '0;
      second_word[slot] = '0;
      start_position[slot] = '0;
      for (int dw = slot; dw < HEADER_SPAN; dw++) begin
        header0[slot] = header0[slot] | ({32{r2_header[slot][dw]}} & extract_word[dw]);
        header1[slot] = header1[slot] | ({32{r2_header[slot][dw]}} & extract_word[dw+1]);
      end
      for (int dw = slot; dw < PASID_SPAN; dw++) begin
        pasid_word[slot] = pasid_word[slot] | ({32{r2_pasid[slot][dw]}} & extract_word[dw]);
      end
      for (int dw = slot; dw < BEAT_DWS; dw++) begin
        first_word[slot] = first_word[slot] | ({32{r2_start[slot][dw]}} & extract_word[dw]);
        second_word[slot] = second_word[slot] | ({32{r2_start[slot][dw]}} & extract_word[dw+1]);
        start_position[slot] = start_position[slot] | ({4{r2_start[slot][dw]}} & 4'(dw));
      end
    end
  end

  // header fields: Fmt bit 30 with data, Type bits 28:24, TH bit 16
  // ST[7:0] is in byte 6 of a memory write only; reads and AtomicOps carry it in byte 7
  slot_parse_t [SLOTS-1:0] extract;
  logic [SLOTS-1:0] memory_write;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      memory_write[slot] = header0[slot][30] & (header0[slot][28:24] == 5'b00000);
      extract[slot].valid = r2_slot_valid[slot];
      extract[slot].start = start_position[slot];
      extract[slot].egress = r2_egress[slot];
      extract[slot].malformed = r2_malformed[slot];
      extract[slot].local_count = r2_local_count[slot];
      extract[slot].e2e_count = r2_e2e_count[slot];
      extract[slot].prefix_seen = r2_prefix_seen[slot];
      extract[slot].prefix_reserved = r2_prefix_reserved[slot];
      extract[slot].local_type[0] = first_word[slot][27:24];
      extract[slot].local_type[1] = second_word[slot][27:24];
      extract[slot].completion = header0[slot][28:25] == 4'b0101;
      extract[slot].function_id = header1[slot][31:16];
      extract[slot].pasid_present = |(r2_pasid[slot] >> slot);
      extract[slot].pasid = pasid_word[slot][19:0];
      extract[slot].pmr = pasid_word[slot][23];
      extract[slot].er = pasid_word[slot][22];
      extract[slot].tph = header0[slot][16];
      extract[slot].steering_index[8] = r2_st8[slot];
      extract[slot].steering_index[7:0] = memory_write[slot] ? header1[slot][15:8] : header1[slot][7:0];
    end
  end

  // R3 extract
  logic [SLOTS-1:0] r3_slot_valid;
  slot_parse_t [SLOTS-1:0] r3_parse;

  pfx_beat_register u_beat3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .d(beat2),
    .q(beat3)
  );

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        r3_slot_valid[slot] <= 1'b0;
      end else begin
        r3_slot_valid[slot] <= r2_slot_valid[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    r3_parse <= extract;
  end

  // the table engine plans its access a cycle ahead of the macros
  assign lookup_next = |r2_slot_valid;

  always_comb begin
    parse3 = r3_parse;
    for (int slot = 0; slot < SLOTS; slot++) begin
      parse3[slot].valid = r3_slot_valid[slot];
    end
  end

`ifndef SYNTHESIS
  // from a random start the state is random until the reset has acted, so the checks wait for it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  // the transaction layer puts at most SLOTS starts in a beat
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && r0_valid) begin
      assert ((r0_sop & ~start_assigned) == '0);
    end
  end
`endif

endmodule
