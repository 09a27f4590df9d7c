module niter_pfx
  import niter_pfx_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // west: transaction layer
  input  logic rx_valid,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic [BEAT_DWS-1:0] rx_sop,
  input  logic [BEAT_DWS-1:0] rx_eop,
  input  logic [4*SLOTS-1:0] rx_egress,
  output logic rx_credit,

  // east: crossbar
  output logic tx_valid,
  output logic [BEAT_BITS-1:0] tx_data,
  output logic [BEAT_DWS-1:0] tx_sop,
  output logic [BEAT_DWS-1:0] tx_eop,
  output logic [4*SLOTS-1:0] tx_egress,
  output logic [SLOTS-1:0] tx_block,
  output logic [4*SLOTS-1:0] tx_reason,
  output logic [3*SLOTS-1:0] tx_queue,
  input  logic tx_credit,

  // south: control
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // south: scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_reset;
  logic apb_reset;
  logic core_reset_at_apb;
  logic apb_reset_at_core;

  pfx_clocked_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .rst(core_reset)
  );

  pfx_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .arst_n(presetn),
    .rst(apb_reset)
  );

  pfx_sync u_core_reset_to_apb (
    .clk(pclk),
    .d(core_reset),
    .q(core_reset_at_apb)
  );

  pfx_sync u_apb_reset_to_core (
    .clk(clk),
    .d(apb_reset),
    .q(apb_reset_at_core)
  );

  // apb side of the handshake
  logic apb_req;
  logic [11:0] apb_addr_held;
  logic [31:0] apb_wdata_held;
  logic apb_write_held;
  logic [3:0] apb_strb_held;
  logic core_ack;
  logic [31:0] core_rdata_held;
  logic core_err_held;

  pfx_apb u_apb (
    .pclk(pclk),
    .rst(apb_reset),
    .core_in_reset(core_reset_at_apb),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req(apb_req),
    .addr(apb_addr_held),
    .wdata(apb_wdata_held),
    .write(apb_write_held),
    .strb(apb_strb_held),
    .ack(core_ack),
    .rdata(core_rdata_held),
    .err(core_err_held)
  );

  // registers, counters and table commands
  logic enable;
  egress_policy_t [EGRESS_PORTS-1:0] policy;
  logic command_write;
  logic command_read;
  logic [1:0] command_table;
  logic [9:0] command_index;
  logic [63:0] command_wdata;
  logic [1:0] command_lane;
  logic clear_start;
  logic command_done;
  logic [63:0] command_rdata;
  logic clear_busy;
  slot_decision_t [SLOTS-1:0] decision6;

  pfx_regs #(.SLOTS(SLOTS)) u_regs (
    .clk(clk),
    .rst(core_reset),
    .apb_in_reset(apb_reset_at_core),
    .req_async(apb_req),
    .addr(apb_addr_held),
    .wdata(apb_wdata_held),
    .write(apb_write_held),
    .strb(apb_strb_held),
    .ack(core_ack),
    .rdata(core_rdata_held),
    .err(core_err_held),
    .enable(enable),
    .policy(policy),
    .command_write(command_write),
    .command_read(command_read),
    .command_table(command_table),
    .command_index(command_index),
    .command_wdata(command_wdata),
    .command_lane(command_lane),
    .clear_start(clear_start),
    .command_done(command_done),
    .command_rdata(command_rdata),
    .clear_busy(clear_busy),
    .decision6(decision6)
  );

  // table engine
  logic lookup_next;
  logic write_starved;
  logic table_write;
  logic table_clear;
  logic [SLOTS-1:0] table_read;
  logic [1:0] table_select;
  logic [9:0] table_index;
  logic [63:0] table_wdata;
  logic [SLOTS-1:0][63:0] lane_rdata;

  pfx_table_engine #(.SLOTS(SLOTS)) u_table_engine (
    .clk(clk),
    .rst(core_reset),
    .command_write(command_write),
    .command_read(command_read),
    .command_table(command_table),
    .command_index(command_index),
    .command_wdata(command_wdata),
    .command_lane(command_lane),
    .clear_start(clear_start),
    .command_done(command_done),
    .command_rdata(command_rdata),
    .clear_busy(clear_busy),
    .lookup_next(lookup_next),
    .write_starved(write_starved),
    .table_write(table_write),
    .table_clear(table_clear),
    .table_read(table_read),
    .table_select(table_select),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .lane_rdata(lane_rdata)
  );

  // R0 to R3: input, window, walk, extract
  beat_t beat3;
  slot_parse_t [SLOTS-1:0] parse3;

  pfx_parse #(.SLOTS(SLOTS)) u_parse (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_egress(rx_egress),
    .beat3(beat3),
    .parse3(parse3),
    .lookup_next(lookup_next)
  );

  // R4 to R6: the beat waits for the lookups
  beat_t beat4;
  beat_t beat5;
  beat_t beat6;

  pfx_beat_register u_beat4 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .d(beat3),
    .q(beat4)
  );

  pfx_beat_register u_beat5 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .d(beat4),
    .q(beat5)
  );

  pfx_beat_register u_beat6 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .d(beat5),
    .q(beat6)
  );

  // lookup lanes
  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_lane
    pfx_lane u_lane (
      .clk(clk),
      .rst(core_reset),
      .scan_en(scan_en),
      .parse3(parse3[lane]),
      .policy(policy),
      .table_write(table_write),
      .table_clear(table_clear),
      .table_read(table_read[lane]),
      .table_select(table_select),
      .table_index(table_index),
      .table_wdata(table_wdata),
      .table_rdata(lane_rdata[lane]),
      .decision6(decision6[lane])
    );
  end

  // R7 to R9: offset, shifters, pack, egress buffer
  logic beat_placed;
  logic [4:0] buffer_free;
  logic [EGRESS_CREDIT_BITS-1:0] egress_credits;
  logic residue_busy;

  pfx_edit #(.SLOTS(SLOTS)) u_edit (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .beat6(beat6),
    .decision6(decision6),
    .tx_credit(tx_credit),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_egress(tx_egress),
    .tx_block(tx_block),
    .tx_reason(tx_reason),
    .tx_queue(tx_queue),
    .beat_placed(beat_placed),
    .buffer_free(buffer_free),
    .egress_credits(egress_credits),
    .residue_busy(residue_busy)
  );

  // ingress credits
  pfx_credit u_credit (
    .clk(clk),
    .rst(core_reset),
    .enable(enable),
    .write_starved(write_starved),
    .beat_placed(beat_placed),
    .buffer_free(buffer_free),
    .egress_credits(egress_credits),
    .residue_busy(residue_busy),
    .rx_credit(rx_credit)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
