module pfx_lane
  import niter_pfx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  slot_parse_t parse3,
  input  egress_policy_t [EGRESS_PORTS-1:0] policy,
  input  logic table_write,
  input  logic table_clear,
  input  logic table_read,
  input  logic [1:0] table_select,
  input  logic [9:0] table_index,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata,
  output slot_decision_t decision6
);

  // entry layouts
  typedef struct packed {
    logic [3:0] reserved_63;
    logic [23:0] template_payload;
    logic [3:0] template_type;
    logic reserved_31;
    logic [6:0] allowed;
    logic [5:0] reserved_23;
    logic [5:0] requester_high;
    logic [3:0] partition;
    logic [2:0] reserved_7;
    logic tph_enable;
    logic execute_enable;
    logic privileged_enable;
    logic pasid_enable;
    logic valid;
  } function_entry_t;

  typedef struct packed {
    logic [11:0] reserved_63;
    logic [19:0] pasid;
    logic [9:0] reserved_31;
    logic [9:0] function_tag;
    logic [3:0] partition;
    logic [2:0] reserved_7;
    logic execute;
    logic privileged;
    logic write;
    logic read;
    logic valid;
  } pasid_entry_t;

  // lookup requests
  logic lookup;
  logic request;
  logic pasid_lookup;
  logic steering_lookup;

  assign lookup = parse3.valid;
  assign request = ~parse3.completion;
  assign pasid_lookup = lookup & request & parse3.pasid_present;
  assign steering_lookup = lookup & request & parse3.tph;

  // table-engine access, planned a cycle ahead and registered here beside the macros
  logic engine;
  logic engine_clear;
  logic [3:0] engine_function;
  logic [1:0] engine_pasid;
  logic [1:0] engine_steering;
  logic [3:0] engine_function_write;
  logic [1:0] engine_pasid_write;
  logic [1:0] engine_steering_write;
  logic [2:0] engine_read;
  logic [7:0] engine_index;
  logic [63:0] engine_wdata;
  logic engine_entry_next;

  assign engine_entry_next = table_write | table_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= 1'b0;
      engine_clear <= 1'b0;
      engine_function <= '0;
      engine_pasid <= '0;
      engine_steering <= '0;
      engine_function_write <= '0;
      engine_pasid_write <= '0;
      engine_steering_write <= '0;
      engine_read <= '0;
    end else begin
      engine <= table_write | table_clear | table_read;
      engine_clear <= table_clear;
      for (int bank = 0; bank < 4; bank++) begin
        engine_function[bank] <= engine_entry_next & (table_select == TABLE_FUNCTION) & (table_index[9:8] == 2'(bank));
        engine_function_write[bank] <= table_write & (table_select == TABLE_FUNCTION) & (table_index[9:8] == 2'(bank));
      end
      for (int bank = 0; bank < 2; bank++) begin
        engine_pasid[bank] <= engine_entry_next & (table_select == TABLE_PASID) & (table_index[8] == 1'(bank));
        engine_pasid_write[bank] <= table_write & (table_select == TABLE_PASID) & (table_index[8] == 1'(bank));
        engine_steering[bank] <= engine_entry_next & (table_select == TABLE_STEERING) & (table_index[8] == 1'(bank));
        engine_steering_write[bank] <= table_write & (table_select == TABLE_STEERING) & (table_index[8] == 1'(bank));
      end
      engine_read[TABLE_FUNCTION] <= table_read & (table_select == TABLE_FUNCTION);
      engine_read[TABLE_PASID] <= table_read & (table_select == TABLE_PASID);
      engine_read[TABLE_STEERING] <= table_read & (table_select == TABLE_STEERING);
    end
  end

  logic engine_gclk;

  pfx_clock_gate u_engine_gate (
    .clk(clk),
    .enable(table_write | table_clear | table_read),
    .scan_en(scan_en),
    .gclk(engine_gclk)
  );

  always_ff @(posedge engine_gclk) begin
    engine_index <= table_index[7:0];
    engine_wdata <= table_wdata;
  end

  // macro pins
  logic [3:0] function_enable;
  logic [3:0] function_write;
  logic [1:0] pasid_enable;
  logic [1:0] pasid_write;
  logic [1:0] steering_enable;
  logic [1:0] steering_write;
  logic [7:0] function_address;
  logic [7:0] pasid_address;
  logic [7:0] steering_address;
  logic [63:0] write_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      function_enable[bank] = (lookup & (parse3.function_id[9:8] == 2'(bank))) | engine_function[bank] | engine_clear;
      function_write[bank] = engine_function_write[bank] | engine_clear;
    end
    for (int bank = 0; bank < 2; bank++) begin
      pasid_enable[bank] = pasid_lookup | engine_pasid[bank] | engine_clear;
      pasid_write[bank] = engine_pasid_write[bank] | engine_clear;
      steering_enable[bank] = (steering_lookup & (parse3.steering_index[8] == 1'(bank))) | engine_steering[bank] | engine_clear;
      steering_write[bank] = engine_steering_write[bank] | engine_clear;
    end
  end

  assign function_address = engine ? engine_index : parse3.function_id[7:0];
  assign pasid_address = engine ? engine_index : parse3.pasid[7:0] ^ parse3.function_id[7:0];
  assign steering_address = engine ? engine_index : parse3.steering_index[7:0];
  assign write_data = engine_wdata;

  logic [3:0][63:0] function_rdata;
  logic [1:0][63:0] pasid_rdata;
  logic [1:0][31:0] steering_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_function
    pfx_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(function_enable[bank]),
      .write(function_write[bank]),
      .addr(function_address),
      .wdata(write_data),
      .rdata(function_rdata[bank])
    );
  end

  for (genvar way = 0; way < 2; way++) begin : g_pasid
    pfx_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pasid_enable[way]),
      .write(pasid_write[way]),
      .addr(pasid_address),
      .wdata(write_data),
      .rdata(pasid_rdata[way])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_steering
    pfx_sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(steering_enable[bank]),
      .write(steering_write[bank]),
      .addr(steering_address),
      .wdata(write_data[31:0]),
      .rdata(steering_rdata[bank])
    );
  end

  // R4 beside the macros: which macros were read, and the fields of the compare
  logic lookup4;
  logic [3:0] function_read4;
  logic [1:0] pasid_read4;
  logic [1:0] steering_read4;
  logic [2:0] table_read4;
  slot_parse_t parse4;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup4 <= 1'b0;
      function_read4 <= '0;
      pasid_read4 <= '0;
      steering_read4 <= '0;
      table_read4 <= '0;
    end else begin
      lookup4 <= lookup;
      function_read4 <= function_enable & ~function_write;
      pasid_read4 <= pasid_enable & ~pasid_write;
      steering_read4 <= steering_enable & ~steering_write;
      table_read4 <= engine_read;
    end
  end

  always_ff @(posedge clk) begin
    parse4 <= parse3;
  end

  // bank select: a macro not read in the last cycle gives unknown data, so only the read banks pass
  function_entry_t function_entry;
  pasid_entry_t [1:0] pasid_entry;
  logic [31:0] steering_entry;

  always_comb begin
    function_entry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      function_entry = function_entry | ({64{function_read4[bank]}} & function_rdata[bank]);
    end
    for (int way = 0; way < 2; way++) begin
      pasid_entry[way] = {64{pasid_read4[way]}} & pasid_rdata[way];
    end
    steering_entry = '0;
    for (int bank = 0; bank < 2; bank++) begin
      steering_entry = steering_entry | ({32{steering_read4[bank]}} & steering_rdata[bank]);
    end
  end

  assign table_rdata = ({64{table_read4[TABLE_FUNCTION]}} & function_entry)
                     | ({64{table_read4[TABLE_PASID]}} & (pasid_entry[0] | pasid_entry[1]))
                     | {32'b0, {32{table_read4[TABLE_STEERING]}} & steering_entry};

  // tag compare and the checks that need one entry
  logic request4;
  logic function_match;
  logic type_refused;
  logic [1:0] pasid_hit;
  logic [1:0] partition_differs;
  logic [1:0] rewrite_match;

  assign request4 = ~parse4.completion;
  assign function_match = function_entry.valid & (function_entry.requester_high == parse4.function_id[15:10]);
  assign type_refused = parse4.prefix_reserved | |(parse4.prefix_seen & ~function_entry.allowed);

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      pasid_hit[way] = pasid_entry[way].valid & (pasid_entry[way].pasid == parse4.pasid) & (pasid_entry[way].function_tag == parse4.function_id[9:0]);
      partition_differs[way] = pasid_entry[way].partition != function_entry.partition;
    end
    for (int dw = 0; dw < 2; dw++) begin
      rewrite_match[dw] = parse4.local_type[dw] == function_entry.template_type;
    end
  end

  // egress policy and queue class of the TLP
  egress_policy_t egress_policy;
  logic [2:0] steering_class;
  logic egress_range;
  logic e2e_excess;
  logic use_steering;
  logic [2:0] queue_class;

  always_comb begin
    egress_policy = '0;
    steering_class = '0;
    for (int port = 0; port < EGRESS_PORTS; port++) begin
      if (parse4.egress == 4'(port)) begin
        egress_policy = policy[port];
        steering_class = steering_entry[3*port +: 3];
      end
    end
  end

  assign egress_range = parse4.egress >= 4'(EGRESS_PORTS);
  assign e2e_excess = parse4.e2e_count > egress_policy.max_e2e;
  assign use_steering = request4 & parse4.tph & function_entry.tph_enable & ~parse4.malformed;
  assign queue_class = use_steering ? steering_class : egress_policy.default_queue;

  // R5 read
  logic valid5;
  logic [3:0] start5;
  logic [3:0] egress5;
  logic malformed5;
  logic egress_range5;
  logic function_refused5;
  logic type_refused5;
  logic e2e_excess5;
  logic pasid_request5;
  logic pasid_enable5;
  logic privileged_enable5;
  logic execute_enable5;
  logic pmr5;
  logic er5;
  logic [1:0] pasid_hit5;
  logic [1:0] partition_differs5;
  logic [1:0] pasid_privileged5;
  logic [1:0] pasid_execute5;
  logic [1:0] mode5;
  logic [1:0] local_count5;
  logic [1:0] rewrite_match5;
  logic [31:0] template5;
  logic [2:0] queue5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= lookup4;
    end
  end

  always_ff @(posedge clk) begin
    start5 <= parse4.start;
    egress5 <= parse4.egress;
    malformed5 <= parse4.malformed;
    egress_range5 <= egress_range;
    function_refused5 <= ~function_match;
    type_refused5 <= type_refused;
    e2e_excess5 <= e2e_excess;
    pasid_request5 <= request4 & parse4.pasid_present;
    pasid_enable5 <= function_entry.pasid_enable;
    privileged_enable5 <= function_entry.privileged_enable;
    execute_enable5 <= function_entry.execute_enable;
    pmr5 <= parse4.pmr;
    er5 <= parse4.er;
    pasid_hit5 <= pasid_hit;
    partition_differs5 <= partition_differs;
    pasid_privileged5 <= {pasid_entry[1].privileged, pasid_entry[0].privileged};
    pasid_execute5 <= {pasid_entry[1].execute, pasid_entry[0].execute};
    mode5 <= egress_policy.mode;
    local_count5 <= parse4.local_count;
    rewrite_match5 <= rewrite_match;
    template5 <= {3'b100, 1'b0, function_entry.template_type, function_entry.template_payload};
    queue5 <= queue_class;
  end

  // block reason in priority order, way 0 first when both ways hit
  logic [3:0] reason;
  logic block;
  logic pass;

  always_comb begin
    if (!valid5) begin
      reason = REASON_NONE;
    end else if (malformed5) begin
      reason = REASON_MALFORMED;
    end else if (egress_range5) begin
      reason = REASON_EGRESS_RANGE;
    end else if (function_refused5) begin
      reason = REASON_FUNCTION;
    end else if (type_refused5) begin
      reason = REASON_PREFIX_TYPE;
    end else if (e2e_excess5) begin
      reason = REASON_E2E_EGRESS;
    end else if (pasid_request5 & ~pasid_enable5) begin
      reason = REASON_PASID_DISABLED;
    end else if (pasid_request5 & ~|pasid_hit5) begin
      reason = REASON_PASID_MISS;
    end else if (pasid_request5 & (pasid_hit5[0] ? partition_differs5[0] : partition_differs5[1])) begin
      reason = REASON_PARTITION;
    end else if (pasid_request5 & ((pmr5 & ~privileged_enable5) | (er5 & ~execute_enable5))) begin
      reason = REASON_PRIVILEGE;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign block = reason != REASON_NONE;
  assign pass = valid5 & ~block;

  // local-prefix action
  logic strip_mode;
  logic insert_mode;
  logic rewrite_mode;
  logic [1:0] idle_mask;
  logic [1:0] replace_mask;

  assign strip_mode = pass & (mode5 == MODE_STRIP);
  assign insert_mode = pass & (mode5 == MODE_INSERT);
  assign rewrite_mode = pass & (mode5 == MODE_REWRITE);

  always_comb begin
    idle_mask[0] = (strip_mode & (local_count5 != 2'd0)) | (insert_mode & (local_count5 == 2'd2));
    idle_mask[1] = strip_mode & (local_count5 == 2'd2);
    replace_mask[0] = (insert_mode & (local_count5 == 2'd1)) | (rewrite_mode & (local_count5 != 2'd0) & rewrite_match5[0]);
    replace_mask[1] = (insert_mode & (local_count5 == 2'd2)) | (rewrite_mode & (local_count5 == 2'd2) & rewrite_match5[1]);
  end

  // R6 decide
  always_ff @(posedge clk) begin
    if (rst) begin
      decision6.valid <= 1'b0;
      decision6.idle_mask <= '0;
      decision6.replace_mask <= '0;
      decision6.insert <= 1'b0;
      decision6.sideband.block <= 1'b0;
      decision6.sideband.reason <= REASON_NONE;
    end else begin
      decision6.valid <= valid5;
      decision6.idle_mask <= idle_mask;
      decision6.replace_mask <= replace_mask;
      decision6.insert <= insert_mode & (local_count5 == 2'd0);
      decision6.sideband.block <= block;
      decision6.sideband.reason <= reason;
    end
  end

  always_ff @(posedge clk) begin
    decision6.start <= start5;
    decision6.template_dw <= template5;
    decision6.sideband.egress <= egress5;
    decision6.sideband.queue <= queue5;
  end

`ifndef SYNTHESIS
  // from a random start the state is random until the reset has acted, so the checks wait for it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) reset_seen <= reset_seen | rst;

  // the table engine keeps its accesses out of lookup cycles
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(lookup && engine));
    end
  end
`endif

endmodule
