`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.709ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  logic rx_credit;
  logic tx_valid;
  logic [15:0] tx_sop;
  logic [15:0] tx_eop;
  logic [15:0] tx_egress;
  logic [3:0] tx_block;
  logic [15:0] tx_reason;
  logic [11:0] tx_queue;
  logic apb_pready;
  logic apb_pslverr;

  // inputs idle
  niter_pfx dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(1'b0),
    .rx_data('0),
    .rx_sop('0),
    .rx_eop('0),
    .rx_egress('0),
    .rx_credit(rx_credit),
    .tx_valid(tx_valid),
    .tx_data(),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_egress(tx_egress),
    .tx_block(tx_block),
    .tx_reason(tx_reason),
    .tx_queue(tx_queue),
    .tx_credit(1'b0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_pprot('0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // checking starts once each reset has first acted, and never stops. rst_n is sampled on clk, so the
  // core outputs clear on the third clk edge after it falls, the APB outputs on the first pclk edge.
  bit core_armed;
  bit apb_armed;
  int core_edges;
  string phase = "power-up";
  int samples;
  int unknown;

  always @(posedge clk) begin
    if (!rst_n && core_edges < 3) begin
      core_edges <= core_edges + 1;
    end
  end

  assign core_armed = core_edges >= 3;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_armed <= 1'b1;
    end
  end

  task automatic judge(string name, logic [15:0] value, int width);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        bits = $sformatf("%b", value);
        $display("%t %s: %s is %s", $realtime, phase, name, bits.substr(16 - width, 15));
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      judge("rx_credit", 16'(rx_credit), 1);
      judge("tx_valid", 16'(tx_valid), 1);
      judge("tx_sop", tx_sop, 16);
      judge("tx_eop", tx_eop, 16);
      judge("tx_egress", tx_egress, 16);
      judge("tx_block", 16'(tx_block), 4);
      judge("tx_reason", tx_reason, 16);
      judge("tx_queue", 16'(tx_queue), 12);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      judge("apb_pready", 16'(apb_pready), 1);
      judge("apb_pslverr", 16'(apb_pslverr), 1);
    end
  end

  // each reset at its minimum length, then as many cycles of the slower clock as are checked
  initial begin
    $timeformat(-9, 3, " ns", 12);

    // asserted before the first clock edge, so no register is clocked out of an unknown reset
    #0.1ns;
    phase = "both resets";
    rst_n = 1'b0;
    presetn = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (CYCLES) @(posedge pclk);

    phase = "rst_n alone";
    #1.3ns;
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    repeat (CYCLES) @(posedge pclk);

    phase = "presetn alone";
    #2.1ns;
    presetn = 1'b0;
    #RESET_LENGTH;
    presetn = 1'b1;
    repeat (CYCLES) @(posedge pclk);

    if (!core_armed || !apb_armed || samples == 0) begin
      $display("RESET X FAIL: nothing was sampled");
    end else if (unknown != 0) begin
      $display("RESET X FAIL: %0d of %0d samples unknown", unknown, samples);
    end else begin
      $display("RESET X PASS: %0d samples of 10 control outputs", samples);
    end
    $finish;
  end

endmodule
