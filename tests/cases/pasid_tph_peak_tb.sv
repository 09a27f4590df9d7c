`timescale 1ns/1ps

module pasid_tph_peak_tb;

  import niter_pfx_model::*;
  import niter_pfx_tb_pkg::*;

  // inputs change this long after the edge, as in the bench
  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;

  localparam int FUNCTIONS = 8;
  localparam int STEERING_ENTRIES = 16;

  // clocks and resets
  real period_ns = 0.709;
  real high_ns = 0.354;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // west
  logic rx_valid = 0;
  logic [511:0] rx_data = '0;
  logic [15:0] rx_sop = '0;
  logic [15:0] rx_eop = '0;
  logic [4*SLOTS-1:0] rx_egress = '0;
  logic rx_credit;

  // east
  logic tx_valid;
  logic [511:0] tx_data;
  logic [15:0] tx_sop;
  logic [15:0] tx_eop;
  logic [4*SLOTS-1:0] tx_egress;
  logic [SLOTS-1:0] tx_block;
  logic [4*SLOTS-1:0] tx_reason;
  logic [3*SLOTS-1:0] tx_queue;
  logic tx_credit = 0;

  // south
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  niter_pfx dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    #(0.5);
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #(2.3);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2);
      pclk = 0;
      #(PCLK_NS / 2);
    end
  end

  pfx_random random = new;
  pfx_reference reference = new;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // settings
  int beat_count = 400;
  int pace_percent = 100;
  string dump_file = "";

  // transaction layer and crossbar
  pfx_beat link_queue[$];
  int link_credits = 0;
  int pace_budget = 0;
  int xbar_owed = 0;
  int xbar_due[$];
  int edges_high = 0;
  int cycle = 0;

  // scoreboard
  pfx_outcome expected[$];
  bit out_open = 0;
  bit [31:0] out_dws[$];
  bit [3:0] out_egress = 0;
  bit out_block = 0;
  bit [3:0] out_reason = 0;
  bit [2:0] out_queue = 0;
  int tlps_in = 0;
  int tlps_checked = 0;
  int beats_in = 0;
  int beats_out = 0;

  // window
  event window_start;
  event window_stop;
  bit window_open = 0;
  int window_cycles = 0;
  int window_beats_in = 0;
  int window_beats_out = 0;

  // APB requester, one transfer at a time
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
    int waits = 0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %h ended with PSLVERR", address));
    #(APB_DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_transfer(1, address, data, unused);
    if (reference.write_register(address, data)) reference.clear_tables();
  endtask

  task automatic write_entry(int table_select, int index, bit [63:0] entry);
    register_write(ADDR_TABLE_INDEX, (table_select << 12) | (index & 32'h3FF));
    register_write(ADDR_TABLE_DATA_LO, entry[31:0]);
    if (table_select != TABLE_STEERING) register_write(ADDR_TABLE_DATA_HI, entry[63:32]);
    register_write(ADDR_TABLE_COMMAND, 1);
  endtask

  // table population: every function has the PASID and TPH enables and one PASID in each way
  bit [15:0] functions[FUNCTIONS];
  bit [19:0] pasids[FUNCTIONS][2];
  bit [7:0] steering_tags[STEERING_ENTRIES];

  task automatic program_tables();
    bit [31:0] status;
    bit set_used[2][256];

    register_write(ADDR_CTRL, 32'h2);
    do apb_transfer(0, ADDR_STATUS, 0, status); while (status[0]);

    foreach (functions[f]) begin
      bit [63:0] entry = {random.next(), random.next()};
      functions[f] = {6'(random.next()), 2'(f % 4), 8'(37 * f + 11)};
      entry[4:0] = 5'b11111;
      entry[17:12] = functions[f][15:10];
      entry[30:24] = 7'h7F;
      entry[35:32] = LOCAL_VENDOR0;
      write_entry(TABLE_FUNCTION, functions[f][9:0], entry);
      for (int way = 0; way < 2; way++) begin
        bit [63:0] pasid_entry = {random.next(), random.next()};
        bit [7:0] set;
        do begin
          pasids[f][way] = random.next();
          set = pasids[f][way][7:0] ^ functions[f][7:0];
        end while (set_used[way][set]);
        set_used[way][set] = 1;
        pasid_entry[0] = 1;
        pasid_entry[11:8] = entry[11:8];
        pasid_entry[21:12] = functions[f][9:0];
        pasid_entry[51:32] = pasids[f][way];
        write_entry(TABLE_PASID, (way << 8) | set, pasid_entry);
      end
    end

    foreach (steering_tags[s]) begin
      steering_tags[s] = 8'(29 * s + 3);
      write_entry(TABLE_STEERING, steering_tags[s], {32'h0, random.nonzero()});
    end

    // no egress inserts a DW, so that every output beat leaves in its own cycle
    for (int egress = 0; egress < EGRESS_PORTS; egress++) begin
      int mode = egress % 3 == 2 ? MODE_REWRITE : egress % 3;
      register_write(ADDR_EGRESS_POLICY + 4 * egress, {21'h0, 3'(egress), 2'b00, 2'(mode), 1'b0, 3'd4});
    end
    register_write(ADDR_CTRL, 32'h1);
  endtask

  // a memory read with a 32-bit address, a PASID prefix and TH set, steered by its tag
  function automatic pfx_tlp request();
    pfx_tlp_spec spec = new;
    pfx_tlp tlp;
    pfx_outcome outcome;
    int f = random.below(FUNCTIONS);
    spec.kind = KIND_READ32;
    spec.function_id = functions[f];
    spec.tag = steering_tags[random.below(STEERING_ENTRIES)];
    spec.th = 1;
    spec.e2e_types.push_back(E2E_PASID);
    spec.pasid = pasids[f][random.below(2)];
    spec.egress = random.below(EGRESS_PORTS);
    tlp = spec.build(random);
    outcome = reference.decide(tlp.dws, tlp.egress);
    if (tlp.dws.size() != 4 || outcome.block || !outcome.queue_known) begin
      fail($sformatf("stimulus: request of %0d DWs is not a 4-DW request that passes (%s)", tlp.dws.size(), outcome.describe()));
    end
    expected.push_back(outcome);
    tlps_in++;
    return tlp;
  endfunction

  task automatic queue_requests();
    pfx_packer packer = new;
    for (int i = 0; i < 4 * beat_count; i++) packer.add(request());
    packer.finish();
    foreach (packer.beats[i]) begin
      if (packer.beats[i].starts != SLOTS) fail($sformatf("stimulus: beat %0d holds %0d starts", i, packer.beats[i].starts));
      link_queue.push_back(packer.beats[i]);
    end
  endtask

  // sampled at the edge, driven just after it
  always @(posedge clk) begin
    cycle++;
    edges_high = rst_n ? edges_high + 1 : 0;
    if (rx_credit === 1'b1) link_credits++;
    if (rx_valid === 1'b1) beats_in++;
    if (window_open) begin
      window_cycles++;
      if (rx_valid === 1'b1) window_beats_in++;
      if (tx_valid === 1'b1) window_beats_out++;
    end
    if (tx_valid === 1'b1) begin
      beats_out++;
      xbar_due.push_back(cycle + 8);
      watch_output();
    end
    if (tx_valid === 1'b1 && beats_out == 1) -> window_start;
    if (rx_valid === 1'b1 && beats_in == beat_count) -> window_stop;
  end

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      drive_link();
      drive_crossbar();
    end
  end

  function automatic void drive_link();
    pfx_beat beat;
    bit send;
    pace_budget += pace_percent;
    if (pace_budget > 100) pace_budget = 100;
    send = link_queue.size() > 0 && link_credits > 0 && pace_budget >= 100;
    if (!send) begin
      rx_valid = 0;
      rx_data = '0;
      rx_sop = '0;
      rx_eop = '0;
      rx_egress = '0;
      return;
    end
    beat = link_queue.pop_front();
    link_credits--;
    pace_budget -= 100;
    rx_valid = 1;
    for (int i = 0; i < 16; i++) rx_data[32 * i +: 32] = beat.data[i];
    rx_sop = beat.sop;
    rx_eop = beat.eop;
    for (int k = 0; k < SLOTS; k++) rx_egress[4 * k +: 4] = beat.egress[k];
  endfunction

  // 64 credits after reset, then each one back eight cycles after its beat left
  function automatic void drive_crossbar();
    if (edges_high == 7) xbar_owed += 64;
    while (xbar_due.size() > 0 && xbar_due[0] <= cycle + 1) begin
      void'(xbar_due.pop_front());
      xbar_owed++;
    end
    tx_credit = xbar_owed > 0;
    if (xbar_owed > 0) xbar_owed--;
  endfunction

  function automatic void watch_output();
    int rank = 0;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] dw = tx_data[32 * i +: 32];
      if (tx_sop[i]) begin
        if (out_open) fail($sformatf("start at DW %0d inside an open TLP", i));
        out_open = 1;
        out_dws.delete();
        out_egress = tx_egress[4 * rank +: 4];
        out_block = tx_block[rank];
        out_reason = tx_reason[4 * rank +: 4];
        out_queue = tx_queue[3 * rank +: 3];
        rank++;
      end
      if (out_open) out_dws.push_back(dw);
      if (tx_eop[i] && out_open) begin
        out_open = 0;
        check_tlp();
      end
    end
  endfunction

  function automatic void check_tlp();
    pfx_outcome outcome;
    bit same;
    if (expected.size() == 0) begin
      fail("a TLP left that nothing explains");
      return;
    end
    outcome = expected.pop_front();
    same = out_dws.size() == outcome.dws.size() && out_egress == outcome.egress && out_block == outcome.block &&
           out_reason == outcome.reason && out_queue == outcome.queue;
    foreach (out_dws[i]) if (i < outcome.dws.size() && out_dws[i] != outcome.dws[i]) same = 0;
    if (!same) begin
      fail($sformatf("TLP %0d left as %0d DWs egress %0d block %0d reason %0d queue %0d, expected %s", tlps_checked,
                     out_dws.size(), out_egress, out_block, out_reason, out_queue, outcome.describe()));
    end
    tlps_checked++;
  endfunction

  // the window runs from the first output beat to the last input beat, in whole cycles from just after
  // the edge, and the run ends with it, since a dump switched off in mid-run would end in unknowns
  initial begin
    @(window_start);
    #(DRIVE_NS / 2);
    $dumpvars(2, dut);
    window_open = 1;
    $display("DUMP WINDOW from %0.3f ns", $realtime);
    @(window_stop);
    #(DRIVE_NS / 2);
    $dumpflush;
    window_open = 0;
    $display("DUMP WINDOW to %0.3f ns", $realtime);
    $display("window: %0d cycles, %0d input beats, %0d output beats, %0d requests in, %0d checked",
             window_cycles, window_beats_in, window_beats_out, tlps_in, tlps_checked);
    if (window_beats_in * 100 < window_cycles * pace_percent - 100) fail("the window has fewer input beats than its pace");
    if (errors == 0) $display("STIMULUS PASS");
    else $display("STIMULUS FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    void'($value$plusargs("beats=%d", beat_count));
    void'($value$plusargs("pace_percent=%d", pace_percent));
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $display("DUMP WINDOW FAIL: +dump_file is needed");
      $finish;
    end
    if (pace_percent < 1 || pace_percent > 100 || beat_count < 40) begin
      $display("DUMP WINDOW FAIL: +pace_percent from 1 to 100 and +beats of at least 40 are needed");
      $finish;
    end
    $dumpfile(dump_file);
    random.seed(1);

    #(0.2);
    rst_n = 0;
    presetn = 0;
    #(RESET_NS);
    presetn = 1;
    #(1.3);
    rst_n = 1;
    repeat (4) @(posedge pclk);
    program_tables();
    $display("tables programmed at %0.3f ns", $realtime);
    queue_requests();

    #(20.0 * beat_count + 2000.0);
    $display("DUMP WINDOW FAIL: the window did not close (%0d beats in, %0d out, %0d errors)", beats_in, beats_out, errors);
    $finish;
  end

endmodule
