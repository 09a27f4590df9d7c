module pfx_table_engine
  import niter_pfx_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  // commands from the registers
  input  logic command_write,
  input  logic command_read,
  input  logic [1:0] command_table,
  input  logic [9:0] command_index,
  input  logic [63:0] command_wdata,
  input  logic [1:0] command_lane,
  input  logic clear_start,
  output logic command_done,
  output logic [63:0] command_rdata,
  output logic clear_busy,

  // lookups and credits
  input  logic lookup_next,
  output logic write_starved,

  // access to the lanes
  output logic table_write,
  output logic table_clear,
  output logic [SLOTS-1:0] table_read,
  output logic [1:0] table_select,
  output logic [9:0] table_index,
  output logic [63:0] table_wdata,
  input  logic [SLOTS-1:0][63:0] lane_rdata
);

  localparam int WAIT_LIMIT = 32;

  // each access is planned a cycle ahead; the lanes register it beside their macros, so no
  // lookup-dependent logic sits between R3 and the macros' pins
  logic free;
  logic write_issued;
  logic read_issued;
  logic in_flight;
  logic read_capture;
  logic armed;
  logic [7:0] clear_row;

  assign free = ~lookup_next;
  assign in_flight = write_issued | read_issued | read_capture;
  assign armed = (command_write | command_read) & ~clear_busy & ~in_flight & ~command_done;

  // the clear goes first, so a command issued during it survives it
  assign table_clear = clear_busy & free;
  assign table_write = armed & command_write & free;

  // a lane number of SLOTS or more reads lane 0, since every copy holds the same entries
  logic [1:0] read_lane;

  assign read_lane = 32'(command_lane) < SLOTS ? command_lane : 2'd0;

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_read
    assign table_read[lane] = armed & command_read & free & read_lane == 2'(lane);
  end

  assign table_select = command_table;
  assign table_index = clear_busy ? {2'd0, clear_row} : command_index;
  assign table_wdata = clear_busy ? 64'd0 : command_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issued <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      write_issued <= table_write;
      read_issued <= |table_read;
    end
  end

  // clear, one row a free cycle; a clear written while one runs is ignored
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else begin
      if (clear_start) begin
        clear_busy <= 1'b1;
      end
      if (table_clear) begin
        clear_busy <= clear_row != 8'd255;
        clear_row <= clear_row + 8'd1;
      end
    end
  end

  // read data of the selected lane, one cycle after the read
  logic [63:0] selected;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < SLOTS; lane++) begin
      if (read_lane == 2'(lane)) begin
        selected = lane_rdata[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      command_rdata[31:0] <= selected[31:0];
      command_rdata[63:32] <= command_table == TABLE_STEERING ? 32'd0 : selected[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_capture <= 1'b0;
      command_done <= 1'b0;
    end else begin
      read_capture <= read_issued;
      command_done <= write_issued | read_capture;
    end
  end

  // starvation of a waiting command or clear row
  logic waiting;
  logic served;
  logic open_job;
  logic [$clog2(WAIT_LIMIT)-1:0] wait_count;

  assign waiting = (clear_busy | armed) & lookup_next;
  assign served = (clear_busy | armed) & free;
  assign open_job = clear_busy | armed | in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      write_starved <= 1'b0;
    end else begin
      if (served) begin
        wait_count <= '0;
      end else if (waiting) begin
        wait_count <= wait_count + 1'b1;
      end
      write_starved <= (write_starved & open_job) | (waiting & wait_count == $bits(wait_count)'(WAIT_LIMIT - 1));
    end
  end

endmodule
