`timescale 1ns/1ps

module niter_pfx_slots_tb #(
  parameter int SLOTS = 2
);

  import niter_pfx_model::ADDR_CTRL;
  import niter_pfx_model::ADDR_STATUS;
  import niter_pfx_model::ADDR_TABLE_INDEX;
  import niter_pfx_model::ADDR_TABLE_DATA_LO;
  import niter_pfx_model::ADDR_TABLE_DATA_HI;
  import niter_pfx_model::ADDR_TABLE_COMMAND;
  import niter_pfx_tb_pkg::pfx_random;
  import niter_pfx_tb_pkg::pfx_log;

  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int COMMAND_LIMIT = 500;
  localparam int TRAFFIC_CYCLES = 9500;
  localparam int LAST_CYCLES = 2000;
  localparam bit [63:0] ENTRY = 64'h5A3C_96E1_0F87_2D4B;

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

  niter_pfx #(.SLOTS(SLOTS)) dut (.*);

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
  pfx_log log = new;

  function automatic void fail(string text);
    log.fail($realtime, text);
  endfunction

  initial begin
    #(60000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // transaction layer and crossbar
  int cycle = 0;
  int edges_high = 0;
  bit traffic = 0;
  int link_credits = 0;
  int xbar_held = 0;
  int beats_in = 0;
  int beats_out = 0;
  int credits_in = 0;
  int beat_cycles[$];
  int credit_cycles[$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      edges_high = 0;
      link_credits = 0;
      xbar_held = 0;
    end else begin
      edges_high++;
      if (rx_credit === 1'b1) begin
        link_credits++;
        credits_in++;
        credit_cycles.push_back(cycle);
        if (link_credits > 15) fail($sformatf("transaction layer holds %0d credits", link_credits));
      end else if (rx_credit !== 1'b0) begin
        fail("rx_credit unknown");
      end
      if (rx_valid) begin
        beats_in++;
        beat_cycles.push_back(cycle);
      end
      if (tx_valid === 1'b1) begin
        beats_out++;
        if (xbar_held < 1) fail("beat sent without a crossbar credit");
        else xbar_held--;
      end
      if (tx_credit) xbar_held++;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      tx_credit = rst_n && edges_high >= 8 && xbar_held < 200;
      if (rst_n && traffic && link_credits > 0) begin
        send_beat();
        link_credits--;
      end else begin
        rx_valid = 0;
        rx_data = '0;
        rx_sop = '0;
        rx_eop = '0;
        rx_egress = '0;
      end
    end
  end

  // TLPs of three to five DWs, as many as fit in the beat and its starts
  function automatic void send_beat();
    int position = 0;
    int starts = 0;
    rx_valid = 1;
    rx_data = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_egress = '0;
    while (starts < SLOTS) begin
      int kind = random.below(5);
      int length = kind == 0 ? 3 : (kind < 3 ? 4 : 5);
      bit [31:0] header = random.next();
      if (position + length > 16) break;
      case (kind)
        0: header[31:24] = 8'h00;
        1: header[31:24] = 8'h20;
        2: header[31:24] = 8'h40;
        3: header[31:24] = 8'h60;
        default: header[31:24] = 8'h40;
      endcase
      header[9:0] = kind < 2 ? 10'd1 : 10'(length - (kind == 3 ? 4 : 3));
      for (int i = 0; i < length; i++) rx_data[32 * (position + i) +: 32] = i == 0 ? header : random.nonzero();
      rx_sop[position] = 1;
      rx_eop[position + length - 1] = 1;
      rx_egress[4 * starts +: 4] = 4'(random.below(9));
      position += length;
      starts++;
    end
  endfunction

  // APB requester, which abandons an access unanswered within the limit
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input int limit,
                            output bit [31:0] read_data, output bit error, output bit done);
    int waits = 0;
    done = 0;
    error = 0;
    read_data = 0;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1;
    while (waits <= limit) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1;
        break;
      end
      waits++;
    end
    #(APB_DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit done;
    apb_access(1, address, data, COMMAND_LIMIT, read_data, error, done);
    if (!done) fail($sformatf("write of %h to %h: no apb_pready", data, address));
    else if (error) fail($sformatf("write of %h to %h: PSLVERR", data, address));
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    bit done;
    apb_access(0, address, 0, COMMAND_LIMIT, value, error, done);
    if (!done) fail($sformatf("read of %h: no apb_pready", address));
    else if (error) fail($sformatf("read of %h: PSLVERR", address));
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    #(RESET_NS + 3.1);
    presetn = 1;
    rst_n = 1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic clear_tables(bit [31:0] control);
    bit [31:0] value;
    register_write(ADDR_CTRL, control | 32'h2);
    for (int i = 0; i < 100; i++) begin
      register_read(ADDR_STATUS, value);
      if (!value[0]) return;
    end
    fail("the clear never finished");
  endtask

  // TABLE_DATA cleared, so that only the read command can give the entry back
  task automatic read_setup(int lane, bit [31:0] control);
    register_write(ADDR_TABLE_DATA_LO, 32'h0);
    register_write(ADDR_TABLE_DATA_HI, 32'h0);
    register_write(ADDR_CTRL, control | (lane << 4));
    register_write(ADDR_TABLE_INDEX, 32'h0000_02A5);
  endtask

  // read command answered within COMMAND_LIMIT pclk cycles, and the entry in TABLE_DATA
  task automatic read_command(int lane, string when);
    bit [31:0] read_data;
    bit [31:0] value;
    bit [63:0] entry;
    bit error;
    bit done;
    apb_access(1, ADDR_TABLE_COMMAND, 2, COMMAND_LIMIT, read_data, error, done);
    if (!done) begin
      fail($sformatf("read command with READ_LANE %0d %s: no apb_pready within %0d pclk cycles", lane, when, COMMAND_LIMIT));
      return;
    end
    if (error) fail($sformatf("read command with READ_LANE %0d %s: PSLVERR", lane, when));
    register_read(ADDR_TABLE_DATA_LO, value);
    entry[31:0] = value;
    register_read(ADDR_TABLE_DATA_HI, value);
    entry[63:32] = value;
    if (entry != ENTRY) fail($sformatf("read command with READ_LANE %0d %s: TABLE_DATA %h, expected %h", lane, when, entry, ENTRY));
  endtask

  task automatic bring_up();
    power_up();
    clear_tables(0);
    register_write(ADDR_TABLE_INDEX, 32'h0000_02A5);
    register_write(ADDR_TABLE_DATA_LO, ENTRY[31:0]);
    register_write(ADDR_TABLE_DATA_HI, ENTRY[63:32]);
    register_write(ADDR_TABLE_COMMAND, 1);
  endtask

  function automatic int count_since(int queue[$], int first);
    int count = 0;
    foreach (queue[i]) if (queue[i] > first) count++;
    return count;
  endfunction

  initial begin
    int start;
    int beats_last;
    int credits_last;
    #(0.2);
    $display("test read_lane SLOTS %0d clk %0.3f ns", SLOTS, period_ns);
    bring_up();

    // each READ_LANE without traffic, both resets after a command that hangs
    for (int lane = 0; lane < 4; lane++) begin
      int errors = log.errors;
      read_setup(lane, 0);
      read_command(lane, "without traffic");
      if (log.errors != errors) bring_up();
    end

    // READ_LANE 3 under back-to-back beats that all carry starts
    read_setup(3, 32'h0000_0001);
    start = cycle;
    traffic = 1;
    repeat (200) @(posedge clk);
    read_command(3, "under traffic");
    while (cycle < start + TRAFFIC_CYCLES) @(posedge clk);
    traffic = 0;
    beats_last = count_since(beat_cycles, cycle - LAST_CYCLES);
    credits_last = count_since(credit_cycles, cycle - LAST_CYCLES);
    $display("NOTE %0d beats in over %0d cycles of traffic, %0d beats and %0d credits in the last %0d", beats_in,
             TRAFFIC_CYCLES, beats_last, credits_last, LAST_CYCLES);
    if (beats_last < LAST_CYCLES / 2) fail($sformatf("%0d beats taken in the last %0d cycles of traffic", beats_last, LAST_CYCLES));
    if (credits_last < LAST_CYCLES / 2) fail($sformatf("%0d credits returned in the last %0d cycles of traffic", credits_last, LAST_CYCLES));
    repeat (100) @(posedge clk);
    if (beats_out == 0) fail("no beat left");

    if (log.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", log.errors);
    $finish;
  end

endmodule
