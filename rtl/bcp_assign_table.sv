module bcp_assign_table
  import bcp_pkg::*;
#(
  parameter int NUM_VARS = 640
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // walker read ports and the trail's, predecoded
  input  logic [4*64-1:0] walker_address,
  output logic [3:0]      walker_assigned,
  output logic [3:0]      walker_value,
  input  logic [63:0]     trail_address,
  output logic            trail_assigned,
  output logic            trail_value,

  // trail write, first in priority
  input  logic          trail_write,
  input  logic          trail_clear,
  input  logic [9:0]    trail_variable,
  input  logic          trail_new_value,
  input  logic          trail_attempt,

  // second variable of an UNASSIGN, cleared in the same cycle
  input  logic          trail_second_clear,
  input  logic [9:0]    trail_second_variable,

  // walker implications, one a cycle each, tested unassigned in the cycle before
  input  logic [3:0]    imply_valid,
  input  logic [4*11-1:0] imply_literal,
  output logic [3:0]    imply_written,
  output logic [3:0]    imply_dropped,
  output logic [3:0]    imply_conflict
);

  localparam int GROUPS = (NUM_VARS + 31) / 32;

  logic [32*GROUPS-1:0] assigned;
  logic [32*GROUPS-1:0] value;

  // reads
  function automatic logic [1:0] read_entry(input logic [63:0] address,
                                            input logic [32*GROUPS-1:0] assigned_bits,
                                            input logic [32*GROUPS-1:0] value_bits);
    logic [31:0] row_assigned;
    logic [31:0] row_value;
    row_assigned = '0;
    row_value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (address[32 + group]) begin
        row_assigned = row_assigned | assigned_bits[32*group +: 32];
        row_value = row_value | value_bits[32*group +: 32];
      end
    end
    read_entry = {|(row_assigned & address[31:0]), |(row_value & address[31:0])};
  endfunction

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      {walker_assigned[port], walker_value[port]} = read_entry(walker_address[64*port +: 64], assigned, value);
    end
    {trail_assigned, trail_value} = read_entry(trail_address, assigned, value);
  end

  // same-cycle resolution
  logic [9:0] imply_variable [4];
  logic       imply_new_value [4];
  logic       last_written [5];
  logic [9:0] last_variable [5];
  logic       last_value [5];
  logic       written [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      imply_variable[port] = imply_literal[11*port +: 10];
      imply_new_value[port] = !imply_literal[11*port + 10];
    end
  end

  // A walker's variable was unassigned when it was tested one cycle ago, so only the writes of that cycle and the earlier ports of this one can meet it.
  always_comb begin
    logic [3:0] taken;
    taken = '0;
    for (int port = 0; port < 4; port++) begin
      logic met;
      logic same;
      met = 1'b0;
      same = 1'b0;
      for (int earlier = 0; earlier < 5; earlier++) begin
        if (!met && last_written[earlier] && last_variable[earlier] == imply_variable[port]) begin
          met = 1'b1;
          same = last_value[earlier] == imply_new_value[port];
        end
      end
      if (!met && trail_attempt && trail_variable == imply_variable[port]) begin
        met = 1'b1;
        same = trail_new_value == imply_new_value[port];
      end
      for (int earlier = 0; earlier < port; earlier++) begin
        if (!met && taken[earlier] && imply_variable[earlier] == imply_variable[port]) begin
          met = 1'b1;
          same = imply_new_value[earlier] == imply_new_value[port];
        end
      end
      taken[port] = imply_valid[port] && !met;
      written[port] = taken[port];
      imply_written[port] = taken[port];
      imply_dropped[port] = imply_valid[port] && met && same;
      imply_conflict[port] = imply_valid[port] && met && !same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 5; port++) begin
        last_written[port] <= 1'b0;
      end
    end else begin
      last_written[0] <= trail_write && !trail_clear;
      for (int port = 0; port < 4; port++) begin
        last_written[port + 1] <= written[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_variable[0] <= trail_variable;
    last_value[0] <= trail_new_value;
    for (int port = 0; port < 4; port++) begin
      last_variable[port + 1] <= imply_variable[port];
      last_value[port + 1] <= imply_new_value[port];
    end
  end

  // write decode, one-hot halves per port
  localparam int WRITE_PORTS = 6;

  logic [31:0] write_group [WRITE_PORTS];
  logic [31:0] write_index [WRITE_PORTS];
  logic        write_enable [WRITE_PORTS];
  logic        write_set [WRITE_PORTS];
  logic        write_value [WRITE_PORTS];

  always_comb begin
    write_enable[0] = trail_write;
    write_set[0] = !trail_clear;
    write_value[0] = trail_new_value;
    write_group[0] = 32'd1 << trail_variable[9:5];
    write_index[0] = 32'd1 << trail_variable[4:0];
    for (int port = 0; port < 4; port++) begin
      write_enable[port + 1] = written[port];
      write_set[port + 1] = 1'b1;
      write_value[port + 1] = imply_new_value[port];
      write_group[port + 1] = 32'd1 << imply_variable[port][9:5];
      write_index[port + 1] = 32'd1 << imply_variable[port][4:0];
    end
    write_enable[5] = trail_second_clear;
    write_set[5] = 1'b0;
    write_value[5] = 1'b0;
    write_group[5] = 32'd1 << trail_second_variable[9:5];
    write_index[5] = 32'd1 << trail_second_variable[4:0];
  end

  // storage, clock gated by groups of 32 variables
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        group_enable;
    logic        group_clock;
    logic [31:0] hit;
    logic [31:0] next_assigned;
    logic [31:0] next_value;

    // At most one write of a variable takes effect in a cycle, and the two clears of an UNASSIGN come only
    // while no walker writes, so the ports are merged with an OR and need no priority here.
    always_comb begin
      group_enable = !rst_n;
      hit = '0;
      next_assigned = '0;
      next_value = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        logic [31:0] port_hit;
        port_hit = (write_enable[port] && write_group[port][group]) ? write_index[port] : 32'd0;
        group_enable = group_enable || (write_enable[port] && write_group[port][group]);
        hit = hit | port_hit;
        next_assigned = next_assigned | (write_set[port] ? port_hit : 32'd0);
        next_value = next_value | (write_value[port] ? port_hit : 32'd0);
      end
    end

    bcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    logic [31:0] group_assigned;
    logic [31:0] group_value;

    for (genvar index = 0; index < 32; index++) begin : g_variable
      if (32 * group + index < NUM_VARS) begin : g_flop
        always_ff @(posedge group_clock) begin
          if (!rst_n) begin
            group_assigned[index] <= 1'b0;
            group_value[index] <= 1'b0;
          end else if (hit[index]) begin
            group_assigned[index] <= next_assigned[index];
            group_value[index] <= next_value[index];
          end
        end
      end else begin : g_none
        assign group_assigned[index] = 1'b0;
        assign group_value[index] = 1'b0;
      end
    end

    assign assigned[32*group +: 32] = group_assigned;
    assign value[32*group +: 32] = group_value;
  end

endmodule
