module pfx_offset
  import niter_pfx_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter int SHIFTS = 21,
  parameter int WINDOW = BEAT_DWS + SHIFTS - 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // R7
  input  logic valid7,
  input  logic [BEAT_DWS-1:0][DW_BITS-1:0] data7,
  input  logic [BEAT_DWS-1:0] sop7,
  input  logic [BEAT_DWS-1:0] eop7,
  input  logic [SLOTS-1:0][DW_BITS-1:0] template7,
  input  logic deferred7,
  input  logic [SLOTS:0] present7,
  input  logic [SLOTS:0] insert7,
  input  sideband_t [SLOTS:0] sideband7,
  input  logic [BEAT_DWS-1:0] continuation7,
  input  logic [SLOTS:0][BEAT_DWS-1:0] segment7,
  input  logic [SLOTS:0][4:0] packed7,
  input  logic [SLOTS:0][4:0] excess7,
  input  logic [4:0] length7,
  input  logic open7,

  // R8
  output logic valid8,
  output logic [BEAT_DWS-1:0][DW_BITS-1:0] data8,
  output logic [BEAT_DWS-1:0] sop8,
  output logic [BEAT_DWS-1:0] eop8,
  output logic [SLOTS-1:0][DW_BITS-1:0] template8,
  output logic [BEAT_DWS-1:0][SHIFTS-1:0] select8,
  output logic [SLOTS-1:0][WINDOW-1:0] template_select8,
  output logic make_a8,
  output logic make_b8,
  output logic flush8,
  output sideband_t [SLOTS-1:0] sideband_a8,
  output sideband_t [SLOTS-1:0] sideband_b8,
  output logic residue_busy
);

  localparam int ENTRIES = SLOTS + 1;

  // residue as it stands once R9 has placed the beat in R8
  logic [3:0] offset;
  logic [BEAT_DWS-1:0] offset_hot;
  logic [SLOTS:0] residue_starts;
  logic residue_open;
  sideband_t [ENTRIES-1:0] residue_list;
  logic [ENTRIES-1:0] residue_first;

  // entry e holds the start of rank e - 1 + deferred7; the starts rule moves the starts of rank
  // SLOTS minus the residue's starts and above, the first of them to the room up to position 16
  localparam int BIAS = SLOTS;
  localparam int LAGS = BEAT_DWS + BIAS + 1;

  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] closing_first;
  logic [4:0] room_packed;
  logic closing_last;
  logic offset_over_room;

  always_comb begin
    closing = '0;
    closing_first = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s <= SLOTS; s++) begin
        if (e + s >= SLOTS + 1) begin
          closing[e] = closing[e] | residue_starts[s];
        end
        if (e + s == SLOTS) begin
          closing[e] = closing[e] | (residue_starts[s] & deferred7);
          closing_first[e] = closing_first[e] | (residue_starts[s] & deferred7);
        end
        if (e + s == SLOTS + 1) begin
          closing_first[e] = closing_first[e] | (residue_starts[s] & ~deferred7);
        end
      end
    end
    room_packed = '0;
    closing_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (closing_first[e]) begin
        room_packed = packed7[e];
        closing_last = present7[e];
      end
    end
    offset_over_room = 6'(offset) + 6'(room_packed) >= 6'(BEAT_DWS);
  end

  // the gap in front of each start, biased by SLOTS, is the largest of its candidates: the residue's
  // length, the room up to position 16 for a start the starts rule moves, and the excess of each start
  // up to it; the shift and the beat a start falls in take the largest as an OR of compares, while the
  // exact position (for an inserted DW) and the fill pick it by compares
  logic [ENTRIES-1:0] base_room;
  logic [ENTRIES-1:0][4:0] base;
  logic [ENTRIES-1:0][ENTRIES-1:0] beats;
  logic [ENTRIES-1:0] excess_over_offset;
  logic [ENTRIES-1:0] excess_over_room;
  logic [ENTRIES-1:0] pick_base;
  logic [ENTRIES-1:0][ENTRIES-1:0] pick_excess;
  logic [ENTRIES-1:0][SHIFTS-1:0] shift_hot;
  logic [ENTRIES-1:0][5:0] position;
  logic [ENTRIES-1:0][1:0] beyond;
  logic [6:0] fill;
  logic [1:0] fill_beyond;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      excess_over_offset[m] = excess7[m] > 5'(offset) + 5'(BIAS);
      excess_over_room[m] = 6'(excess7[m]) + 6'(room_packed) > 6'(BEAT_DWS + BIAS);
      for (int l = 0; l < ENTRIES; l++) begin
        beats[m][l] = ~present7[l] | ((m < l) ? (excess7[m] >= excess7[l]) : (excess7[m] > excess7[l]));
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      logic [6:0] position_base;
      logic [5:0] lag;
      logic [LAGS-1:0] lag_hot;
      logic [SHIFTS-1:0] from_offset;
      logic [SHIFTS:0] shift_at_least;

      base_room[e] = closing[e] & ~offset_over_room;
      base[e] = base_room[e] ? 5'(BEAT_DWS) - room_packed : 5'(offset);

      // the base wins unless an excess exceeds it, and among those the largest, the first on a tie
      for (int m = 0; m < ENTRIES; m++) begin
        pick_excess[e][m] = (m <= e) & present7[m] & (base_room[e] ? excess_over_room[m] : excess_over_offset[m]);
      end
      pick_base[e] = pick_excess[e] == '0;
      for (int m = 0; m <= e; m++) begin
        for (int l = 0; l <= e; l++) begin
          if (l != m) begin
            pick_excess[e][m] = pick_excess[e][m] & beats[m][l];
          end
        end
      end

      // shift: the largest of the residue's length, the room up to position 16 for a start the starts
      // rule moves, and the excess of each start up to it, each plus the entry's own term (BIAS less its
      // lag, the excess less its inserted DW); as thermometer codes the largest is an OR, needs no compare,
      // and every candidate starts from registers
      lag = 6'(excess7[e]) - 6'(insert7[e]);
      for (int v = 0; v < LAGS; v++) begin
        lag_hot[v] = lag == 6'(v - 1);
      end
      for (int d = 0; d < SHIFTS; d++) begin
        from_offset[d] = 1'b0;
        for (int o = 0; o < BEAT_DWS; o++) begin
          if ((o + BIAS + 1 >= d) && (o + BIAS + 1 - d < LAGS)) begin
            from_offset[d] = from_offset[d] | (offset_hot[o] & lag_hot[(o + BIAS + 1 >= d) ? o + BIAS + 1 - d : 0]);
          end
        end
      end
      for (int d = 0; d <= SHIFTS; d++) begin
        shift_at_least[d] = 1'b0;
        for (int h = d; h < SHIFTS; h++) begin
          shift_at_least[d] = shift_at_least[d] | from_offset[h];
        end
        for (int f = 0; f <= e; f++) begin
          shift_at_least[d] = shift_at_least[d] | (closing_first[f] & (8'(BEAT_DWS + BIAS) + 8'(insert7[e]) >= 8'(excess7[e]) + 8'(packed7[f]) + 8'(d)));
        end
        if (d <= BIAS + 1) begin
          for (int m = 0; m <= e; m++) begin
            shift_at_least[d] = shift_at_least[d] | (present7[m] & (7'(excess7[m]) + 7'(insert7[e]) >= 7'(excess7[e]) + 7'(d)));
          end
        end
      end
      for (int d = 0; d < SHIFTS; d++) begin
        shift_hot[e][d] = shift_at_least[d] & ~shift_at_least[d+1];
      end

      // whether the start lies in beat B or beyond it: the same candidates against fixed bounds
      for (int t = 0; t < 2; t++) begin
        logic [6:0] bound;
        bound = (t == 0) ? 7'd16 : 7'd32;
        beyond[e][t] = (7'(offset) + 7'(packed7[e]) >= bound) | (closing[e] & (7'(BEAT_DWS) + 7'(packed7[e]) >= 7'(room_packed) + bound));
        for (int m = 0; m <= e; m++) begin
          beyond[e][t] = beyond[e][t] | (present7[m] & (7'(excess7[m]) + 7'(packed7[e]) >= bound + 7'(BIAS)));
        end
      end

      // position of the start in the window
      position_base = 7'(base[e]) + 7'(packed7[e]);
      position[e] = pick_base[e] ? position_base[5:0] : '0;
      for (int m = 0; m <= e; m++) begin
        if (pick_excess[e][m]) begin
          position[e] = 6'(7'(excess7[m]) + 7'(packed7[e]) - 7'(BIAS));
        end
      end
    end

    // the last DW placed, one past it
    begin
      logic last_room;
      logic [4:0] last_base;
      last_room = closing_last & ~offset_over_room;
      last_base = last_room ? 5'(BEAT_DWS) - room_packed : 5'(offset);
      fill = 7'(last_base) + 7'(length7);
      for (int t = 0; t < 2; t++) begin
        logic [6:0] bound;
        bound = (t == 0) ? 7'd1 : 7'd32;
        fill_beyond[t] = (7'(offset) + 7'(length7) >= bound) | (closing_last & (7'(BEAT_DWS) + 7'(length7) >= 7'(room_packed) + bound));
        for (int m = 0; m < ENTRIES; m++) begin
          fill_beyond[t] = fill_beyond[t] | (present7[m] & (7'(excess7[m]) + 7'(length7) >= bound + 7'(BIAS)));
        end
      end
      for (int m = 0; m < ENTRIES; m++) begin
        logic wins;
        wins = present7[m] & (last_room ? excess_over_room[m] : excess_over_offset[m]);
        for (int l = 0; l < ENTRIES; l++) begin
          if (l != m) begin
            wins = wins & beats[m][l];
          end
        end
        if (wins) begin
          fill = 7'(excess7[m]) + 7'(length7) - 7'(BIAS);
        end
      end
    end
  end

  // output beats and the next residue, whose starts are the last present entries
  logic flush;
  logic make_a;
  logic make_b;
  logic [ENTRIES-1:0] in_a;
  logic [ENTRIES-1:0] in_b;
  logic [ENTRIES-1:0] in_residue;
  logic [ENTRIES-1:0] last_present;
  logic [SLOTS:0] residue_count;

  always_comb begin
    flush = ~valid7 & (offset != 4'd0) & ~residue_open;
    make_a = valid7 ? fill_beyond[0] : flush;
    make_b = valid7 & fill_beyond[1];
    for (int e = 0; e < ENTRIES; e++) begin
      in_a[e] = valid7 & present7[e] & ~beyond[e][0];
      in_b[e] = valid7 & present7[e] & beyond[e][0] & ~beyond[e][1];
      in_residue[e] = valid7 & present7[e] & (fill_beyond[1] ? beyond[e][1] : beyond[e][0]);
      last_present[e] = present7[e] & ((e == ENTRIES - 1) | ~present7[(e == ENTRIES - 1) ? e : e + 1]);
    end
    residue_count = '0;
    for (int c = 0; c <= SLOTS; c++) begin
      logic at_least;
      logic more;
      at_least = (c == 0);
      more = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if ((c > 0) && (e + 1 >= c)) begin
          at_least = at_least | (last_present[e] & in_residue[(e + 1 >= c) ? e + 1 - c : 0]);
        end
        if (e >= c) begin
          more = more | (last_present[e] & in_residue[(e >= c) ? e - c : 0]);
        end
      end
      residue_count[c] = at_least & ~more;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      offset_hot <= {{(BEAT_DWS-1){1'b0}}, 1'b1};
      residue_starts <= {{SLOTS{1'b0}}, 1'b1};
      residue_open <= 1'b0;
      residue_first <= '0;
    end else if (valid7) begin
      offset <= (fill >= 7'd16) ? fill[3:0] : 4'd0;
      for (int o = 0; o < BEAT_DWS; o++) begin
        offset_hot[o] <= (fill >= 7'd16) ? (fill[3:0] == 4'(o)) : (o == 0);
      end
      residue_starts <= residue_count;
      residue_open <= open7;
      for (int e = 0; e < ENTRIES; e++) begin
        residue_first[e] <= in_residue[e] & ((e == 0) | ~in_residue[(e == 0) ? 0 : e - 1]);
      end
    end else if (flush) begin
      offset <= '0;
      offset_hot <= {{(BEAT_DWS-1){1'b0}}, 1'b1};
      residue_starts <= {{SLOTS{1'b0}}, 1'b1};
      residue_first <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid7) begin
      residue_list <= sideband7;
    end
  end

  // a flushed residue still counts until R9 has put it in the buffer
  assign residue_busy = (offset != 4'd0) | flush8;

  // sidebands in position order, the residue's first
  sideband_t [SLOTS-1:0] sideband_a;
  sideband_t [SLOTS-1:0] sideband_b;
  logic [ENTRIES-1:0] first_b;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      first_b[e] = in_b[e] & ((e == 0) | ~in_b[(e == 0) ? 0 : e - 1]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      sideband_a[k] = '0;
      sideband_b[k] = '0;
      for (int m = 0; m + k < ENTRIES; m++) begin
        if (residue_first[m]) begin
          sideband_a[k] = sideband_a[k] | residue_list[m+k];
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int s = 0; s <= k; s++) begin
          if ((e + s == k + 1) && residue_starts[s] && !deferred7 && in_a[e]) begin
            sideband_a[k] = sideband_a[k] | sideband7[e];
          end
          if ((e + s == k) && residue_starts[s] && deferred7 && in_a[e]) begin
            sideband_a[k] = sideband_a[k] | sideband7[e];
          end
        end
        for (int f = 0; f + k <= e; f++) begin
          if ((f + k == e) && first_b[f] && in_b[e]) begin
            sideband_b[k] = sideband_b[k] | sideband7[e];
          end
        end
      end
    end
  end

  // DW selects: input DW i goes to window position i plus its segment's shift
  logic [BEAT_DWS-1:0][SHIFTS-1:0] select;
  logic [SLOTS-1:0][WINDOW-1:0] template_select;

  always_comb begin
    for (int i = 0; i < BEAT_DWS; i++) begin
      for (int d = 0; d < SHIFTS; d++) begin
        select[i][d] = valid7 & continuation7[i] & ((d < BEAT_DWS) ? offset_hot[(d < BEAT_DWS) ? d : 0] : 1'b0);
        for (int e = 0; e < ENTRIES; e++) begin
          select[i][d] = select[i][d] | (valid7 & segment7[e][i] & shift_hot[e][d]);
        end
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      for (int w = 0; w < WINDOW; w++) begin
        template_select[k][w] = valid7 & insert7[k+1] & (position[k+1] == 6'(w));
      end
    end
  end

  // R8 control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid8 <= 1'b0;
      make_a8 <= 1'b0;
      make_b8 <= 1'b0;
      flush8 <= 1'b0;
    end else begin
      valid8 <= valid7;
      make_a8 <= make_a;
      make_b8 <= make_b;
      flush8 <= flush;
    end
  end

  always_ff @(posedge clk) begin
    select8 <= select;
    template_select8 <= template_select;
    sideband_a8 <= sideband_a;
    sideband_b8 <= sideband_b;
  end

  // R8 data, loaded only with a beat
  logic data_clock;

  pfx_clock_gate u_data_gate (
    .clk(clk),
    .enable(valid7),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data8 <= data7;
    sop8 <= sop7;
    eop8 <= eop7;
    template8 <= template7;
  end

`ifndef SYNTHESIS
  // from a random start the state is random until the reset has acted, so the checks wait for it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  // placement bounds; a beat B with more than SLOTS starts cannot occur, because every start
  // of a beat lands in beat B only behind a residue of SLOTS starts, which no deferred start follows
  always_ff @(posedge clk) begin
    if (!rst && reset_seen && valid7) begin
      assert (fill <= 7'(WINDOW));
      for (int e = 0; e < ENTRIES; e++) begin
        if (present7[e]) begin
          assert ((shift_hot[e] != '0) && ((shift_hot[e] & (shift_hot[e] - 1'b1)) == '0));
        end
      end
      assert (!make_b || !(&in_b));
      for (int s = 0; s <= SLOTS; s++) begin
        if (residue_starts[s]) begin
          int placed;
          placed = 0;
          for (int e = 0; e < ENTRIES; e++) begin
            placed += int'(in_a[e]);
          end
          assert (s + placed <= SLOTS);
        end
      end
    end
  end
`endif

endmodule
