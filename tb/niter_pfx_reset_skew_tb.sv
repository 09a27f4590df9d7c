`timescale 1ns/1ps

module niter_pfx_reset_skew_tb;

  import niter_pfx_model::ADDR_CTRL;
  import niter_pfx_model::ADDR_TABLE_INDEX;
  import niter_pfx_model::ADDR_TABLE_DATA_LO;
  import niter_pfx_model::ADDR_TABLE_DATA_HI;
  import niter_pfx_model::ADDR_TABLE_COMMAND;
  import niter_pfx_tb_pkg::pfx_log;

  localparam int SLOTS = 4;
  localparam real DRIVE_NS = 0.1;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam real SKEW_NS = 0.020;
  localparam int COMMAND_LIMIT = 500;
  localparam bit [63:0] OLD_ENTRY = 64'h1111_1111_1111_1111;
  localparam bit [63:0] NEW_ENTRY = 64'h2222_2222_2222_2222;

  // clocks and resets
  real period_ns = 0.709;
  real high_ns = 0.354;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // west and east held idle
  logic rx_valid = 0;
  logic [511:0] rx_data = '0;
  logic [15:0] rx_sop = '0;
  logic [15:0] rx_eop = '0;
  logic [4*SLOTS-1:0] rx_egress = '0;
  logic rx_credit;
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

  pfx_log log = new;

  function automatic void fail(string text);
    log.fail($realtime, text);
  endfunction

  initial begin
    #(60000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // lane k takes the core reset 20 ps x k late, as a reset tree may
  logic [SLOTS-1:0] lane_reset;
  logic [SLOTS-1:0] lane_reset_seen;

  for (genvar k = 0; k < SLOTS; k++) begin : g_skew
    always @(dut.core_reset) lane_reset[k] <= #(SKEW_NS * k) dut.core_reset;

    initial force dut.g_lane[k].u_lane.rst = lane_reset[k];

    assign lane_reset_seen[k] = dut.g_lane[k].u_lane.rst;
  end

  // the first rise comes from unknown, so the check starts after power-up
  bit skew_checked = 0;

  always @(posedge dut.core_reset) begin
    #(SKEW_NS / 2);
    if (skew_checked && lane_reset_seen !== 4'b0001) fail($sformatf("bench: lane resets %b just after the core reset rose, expected 0001", lane_reset_seen));
  end

  // the edge at which the lanes register table_write
  real write_edge_ns = 0.0;

  always @(posedge clk) begin
    if (dut.u_table_engine.table_write === 1'b1) write_edge_ns = $realtime;
  end

  // APB requester, which abandons an access unanswered within the limit
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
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
    while (waits <= COMMAND_LIMIT) begin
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
    apb_access(1, address, data, read_data, error, done);
    if (!done) fail($sformatf("write of %h to %h: no apb_pready", data, address));
    else if (error) fail($sformatf("write of %h to %h: PSLVERR", data, address));
  endtask

  task automatic register_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    bit done;
    apb_access(0, address, 0, value, error, done);
    if (!done) fail($sformatf("read of %h: no apb_pready", address));
    else if (error) fail($sformatf("read of %h: PSLVERR", address));
  endtask

  task automatic read_copy(int lane, output bit [63:0] entry);
    bit [31:0] value;
    register_write(ADDR_CTRL, lane << 4);
    register_write(ADDR_TABLE_INDEX, 32'h0000_02A5);
    register_write(ADDR_TABLE_COMMAND, 2);
    register_read(ADDR_TABLE_DATA_LO, value);
    entry[31:0] = value;
    register_read(ADDR_TABLE_DATA_HI, value);
    entry[63:32] = value;
  endtask

  // rst_n falls offset_ps from the edge at which the lanes register the table write of the new entry
  task automatic reset_in_write(int offset_ps);
    bit [63:0] copies[SLOTS];
    bit [31:0] read_data;
    bit error;
    bit done;
    real edge_ns;
    string text;
    register_write(ADDR_TABLE_INDEX, 32'h0000_02A5);
    register_write(ADDR_TABLE_DATA_LO, OLD_ENTRY[31:0]);
    register_write(ADDR_TABLE_DATA_HI, OLD_ENTRY[63:32]);
    register_write(ADDR_TABLE_COMMAND, 1);
    register_write(ADDR_TABLE_DATA_LO, NEW_ENTRY[31:0]);
    register_write(ADDR_TABLE_DATA_HI, NEW_ENTRY[63:32]);

    // table_write rises at the edge before the one that registers it
    fork
      apb_access(1, ADDR_TABLE_COMMAND, 1, read_data, error, done);
      begin
        @(posedge dut.u_table_engine.table_write);
        edge_ns = $realtime + period_ns;
        #(edge_ns + 0.001 * offset_ps - $realtime);
        rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
      end
    join
    if (!done) fail($sformatf("table write cut off at %0d ps: no apb_pready", offset_ps));
    if (write_edge_ns < edge_ns - 0.0005 || write_edge_ns > edge_ns + 0.0005) begin
      fail($sformatf("bench: table_write registered at %0.3f ns, expected %0.3f ns", write_edge_ns, edge_ns));
    end
    repeat (4) @(posedge pclk);

    text = "";
    for (int lane = 0; lane < SLOTS; lane++) begin
      read_copy(lane, copies[lane]);
      text = {text, copies[lane] == OLD_ENTRY ? " old" : (copies[lane] == NEW_ENTRY ? " new" : " other")};
    end
    $display("NOTE rst_n at %0d ps: copies%s", offset_ps, text);
    foreach (copies[lane]) begin
      if (copies[lane] != OLD_ENTRY && copies[lane] != NEW_ENTRY) fail($sformatf("rst_n at %0d ps: copy %0d reads %h", offset_ps, lane, copies[lane]));
      if (copies[lane] != copies[0]) fail($sformatf("rst_n at %0d ps: copy %0d reads %h, copy 0 %h", offset_ps, lane, copies[lane], copies[0]));
    end
  endtask

  initial begin
    int offsets[7] = '{-100, -70, -50, -30, -10, 10, 50};
    #(0.2);
    $display("test reset_skew clk %0.3f ns skew %0.0f ps a lane", period_ns, 1000.0 * SKEW_NS);
    rst_n = 0;
    presetn = 0;
    #(RESET_NS + 3.1);
    presetn = 1;
    rst_n = 1;
    repeat (4) @(posedge pclk);
    skew_checked = 1;
    foreach (offsets[i]) reset_in_write(offsets[i]);

    if (log.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", log.errors);
    $finish;
  end

endmodule
