module bcp_engine
  import bcp_pkg::*;
#(
  parameter int NUM_VARS = 640,
  parameter int RESERVE = 72
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [31:0]  dec_data,

  output logic         imp_valid,
  input  logic         imp_ready,
  output logic [127:0] imp_data,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [11:0]  ld_addr,
  input  logic [127:0] ld_data,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int HEAD_ROWS = (NUM_VARS + 13) / 14;

  // chains are stitched in the flow
  assign scan_out = '0;

  // clocks and resets
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;

  bcp_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  bcp_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A copy for the port readies only, so that they do not wait at the end of the reset tree. Either copy
  // may leave reset a cycle before the other; the readies stay low until both have.
  logic port_rst_n;

  bcp_reset_sync u_reset_sync_ports (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  bcp_reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB and registers
  logic        apb_request;
  logic [9:0]  apb_addr;
  logic        apb_write;
  logic [1:0]  apb_wdata;
  logic        apb_acknowledge;
  logic [31:0] apb_rdata;
  logic        run_request;

  /* verilator lint_off PINCONNECTEMPTY */
  bcp_apb u_apb (
    .pclk            (apb_clk),
    .presetn         (apb_rst_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr[11:2]),
    .pwdata          (pwdata[1:0]),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .apb_request     (apb_request),
    .apb_addr        (apb_addr),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_acknowledge (apb_acknowledge),
    .apb_rdata       (apb_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        load_state;
  logic        capacity_low;
  logic        load_error;
  logic        engine_error;
  logic        quiescent;
  logic [3:0]  visit_inc;
  logic [3:0]  skip_inc;
  logic [3:0]  relink_inc;
  logic [3:0]  handback_inc;
  logic [2:0]  implied_count;
  logic [2:0]  conflict_count;
  logic [2:0]  dropped_count;
  logic [2:0]  deferred_count;
  logic        command_inc;
  logic        bad_command_inc;
  logic [4*9-1:0] bank_free;

  bcp_regs #(
    .NUM_VARS  (NUM_VARS),
    .HEAD_ROWS (HEAD_ROWS)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .apb_request         (apb_request),
    .apb_addr            (apb_addr),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_acknowledge     (apb_acknowledge),
    .apb_rdata           (apb_rdata),
    .run_request         (run_request),
    .status_load         (load_state),
    .status_running      (!load_state),
    .status_quiescent    (quiescent && !load_state),
    .status_error        (engine_error),
    .status_capacity_low (capacity_low),
    .status_load_error   (load_error),
    .visit_inc           (visit_inc),
    .skip_inc            (skip_inc),
    .relink_inc          (relink_inc),
    .handback_inc        (handback_inc),
    .implied_count       (implied_count),
    .conflict_count      (conflict_count),
    .dropped_count       (dropped_count),
    .deferred_count      (deferred_count),
    .command_inc         (command_inc),
    .bad_command_inc     (bad_command_inc),
    .bank_free           (bank_free)
  );

  // load port
  logic         load_ready;
  logic [3:0]   clause_load;
  logic [3:0]   watch_load;
  logic [7:0]   load_row;
  logic [127:0] load_data;

  bcp_load #(
    .RESERVE (RESERVE)
  ) u_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_ready     (load_ready),
    .run_request  (run_request),
    .bank_free    (bank_free),
    .clause_write (clause_load),
    .watch_write  (watch_load),
    .write_row    (load_row),
    .write_data   (load_data),
    .load_state   (load_state),
    .capacity_low (capacity_low),
    .load_error   (load_error)
  );

  // the readies fall with the asynchronous assertion of the synchronized reset
  assign ld_ready = load_ready && port_rst_n;

  // trail
  logic            trail_ready;
  logic [3:0]      literal_push;
  logic [8:0]      literal_head;
  logic [7:0]      literal_row;
  logic [2:0]      literal_field;
  logic [3:0]      literal_full;
  logic            flush_active;
  logic [63:0]     trail_address;
  logic            trail_assigned;
  logic            trail_value;
  logic            trail_write;
  logic            trail_clear;
  logic [9:0]      trail_variable;
  logic            trail_new_value;
  logic            trail_attempt;
  logic            trail_second_clear;
  logic [9:0]      trail_second_variable;
  logic [3:0]      event_valid;
  walker_event_t [3:0] walker_event;
  logic [3:0]      imply_valid;
  logic [4*11-1:0] imply_literal;
  logic [3:0]      imply_written;
  logic [3:0]      imply_dropped;
  logic [3:0]      imply_conflict;
  logic [4:0]      lane_valid;
  logic [4:0][31:0] lane_data;
  logic            lane_ok;
  logic            trail_idle;

  bcp_trail #(
    .NUM_VARS (NUM_VARS)
  ) u_trail (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .running           (!load_state),
    .quiescent         (quiescent),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_ready         (trail_ready),
    .literal_push      (literal_push),
    .literal_head      (literal_head),
    .literal_row       (literal_row),
    .literal_field     (literal_field),
    .literal_full      (literal_full),
    .flush_active      (flush_active),
    .table_address     (trail_address),
    .table_assigned    (trail_assigned),
    .table_value       (trail_value),
    .table_write       (trail_write),
    .table_clear       (trail_clear),
    .table_variable    (trail_variable),
    .table_new_value   (trail_new_value),
    .table_attempt     (trail_attempt),
    .table_second_clear    (trail_second_clear),
    .table_second_variable (trail_second_variable),
    .event_valid       (event_valid),
    .walker_event      (walker_event),
    .imply_written     (imply_written),
    .imply_dropped     (imply_dropped),
    .imply_conflict    (imply_conflict),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_ok           (lane_ok),
    .error             (engine_error),
    .idle              (trail_idle),
    .command_count     (command_inc),
    .bad_command_count (bad_command_inc),
    .implied_count     (implied_count),
    .conflict_count    (conflict_count),
    .dropped_count     (dropped_count),
    .deferred_count    (deferred_count)
  );

  assign dec_ready = trail_ready && port_rst_n;

  // assignment table
  logic [4*64-1:0] walker_address;
  logic [3:0]      walker_assigned;
  logic [3:0]      walker_value;

  always_comb begin
    for (int walker = 0; walker < 4; walker++) begin
      imply_valid[walker] = event_valid[walker] && walker_event[walker].kind == EVENT_IMPLY;
      imply_literal[11*walker +: 11] = walker_event[walker].literal;
    end
  end

  bcp_assign_table #(
    .NUM_VARS (NUM_VARS)
  ) u_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .walker_address  (walker_address),
    .walker_assigned (walker_assigned),
    .walker_value    (walker_value),
    .trail_address   (trail_address),
    .trail_assigned  (trail_assigned),
    .trail_value     (trail_value),
    .trail_write     (trail_write),
    .trail_clear     (trail_clear),
    .trail_variable  (trail_variable),
    .trail_new_value (trail_new_value),
    .trail_attempt   (trail_attempt),
    .trail_second_clear    (trail_second_clear),
    .trail_second_variable (trail_second_variable),
    .imply_valid     (imply_valid),
    .imply_literal   (imply_literal),
    .imply_written   (imply_written),
    .imply_dropped   (imply_dropped),
    .imply_conflict  (imply_conflict)
  );

  // crossbars
  logic [3:0]                  clause_valid;
  clause_request_t [3:0]       clause_request;
  logic [3:0]                  clause_ready;
  logic [3:0]                  clause_bank_valid;
  clause_request_t [3:0]       clause_bank_request;
  logic [3:0][1:0]             clause_bank_source;
  logic [3:0]                  clause_fetch_ready;
  logic [3:0]                  clause_command_ready;
  logic [3:0]                  row_valid;
  logic [3:0][1:0]             row_walker;
  logic [3:0][TAG_BITS-1:0]    row_tag;
  logic [3:0][ROW_BITS-1:0]    row_data;
  logic [3:0]                  row_taken;
  logic [3:0]                  walker_row_valid;
  logic [3:0][TAG_BITS-1:0]    walker_row_tag;
  logic [3:0][ROW_BITS-1:0]    walker_row_data;

  bcp_fetch_xbar u_fetch_xbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .walker_valid       (clause_valid),
    .walker_request     (clause_request),
    .walker_ready       (clause_ready),
    .bank_valid         (clause_bank_valid),
    .bank_request       (clause_bank_request),
    .bank_source        (clause_bank_source),
    .bank_fetch_ready   (clause_fetch_ready),
    .bank_command_ready (clause_command_ready),
    .row_valid          (row_valid),
    .row_walker         (row_walker),
    .row_tag            (row_tag),
    .row_data           (row_data),
    .row_taken          (row_taken),
    .walker_row_valid   (walker_row_valid),
    .walker_row_tag     (walker_row_tag),
    .walker_row_data    (walker_row_data)
  );

  logic [3:0]                  insert_valid;
  insert_request_t [3:0]       insert_request;
  logic [3:0]                  insert_ready;
  logic [3:0]                  bank_insert_valid;
  insert_request_t [3:0]       bank_insert;
  logic [3:0][1:0]             bank_insert_source;
  logic [3:0]                  bank_insert_ready;
  logic [3:0]                  response_valid;
  logic [3:0][1:0]             response_walker;
  logic [3:0][TAG_BITS-1:0]    response_tag;
  logic [3:0][1:0]             response_outcome;
  logic [3:0][3:0]             walker_response_valid;
  logic [3:0][TAG_BITS-1:0]    walker_response_tag;
  logic [3:0][1:0]             walker_response_outcome;

  bcp_relink_xbar u_relink_xbar (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .walker_valid            (insert_valid),
    .walker_insert           (insert_request),
    .walker_ready            (insert_ready),
    .bank_valid              (bank_insert_valid),
    .bank_insert             (bank_insert),
    .bank_source             (bank_insert_source),
    .bank_ready              (bank_insert_ready),
    .response_valid          (response_valid),
    .response_walker         (response_walker),
    .response_tag            (response_tag),
    .response_outcome        (response_outcome),
    .walker_response_valid   (walker_response_valid),
    .walker_response_tag     (walker_response_tag),
    .walker_response_outcome (walker_response_outcome)
  );

  // banks and walkers
  logic [3:0] walker_idle;
  logic [3:0] watch_idle;
  logic [3:0] clause_idle;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic            walk_request;
    logic [7:0]      walk_row;
    logic            walk_head;
    logic [8:0]      walk_index;
    logic            walk_grant;
    logic [63:0]     read_data;
    logic            handback_valid;
    handback_t       handback;
    logic            local_valid;
    local_op_t       local_op;
    logic            local_done;

    bcp_watch_bank #(
      .NUM_VARS  (NUM_VARS),
      .HEAD_ROWS (HEAD_ROWS)
    ) u_watch_bank (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .load_valid       (watch_load[bank]),
      .load_row         (load_row),
      .load_data        (load_data[63:0]),
      .walk_request     (walk_request),
      .walk_row         (walk_row),
      .walk_head        (walk_head),
      .walk_index       (walk_index),
      .walk_grant       (walk_grant),
      .read_data        (read_data),
      .insert_valid     (bank_insert_valid[bank]),
      .insert           (bank_insert[bank]),
      .insert_source    (bank_insert_source[bank]),
      .insert_ready     (bank_insert_ready[bank]),
      .response_valid   (response_valid[bank]),
      .response_walker  (response_walker[bank]),
      .response_tag     (response_tag[bank]),
      .response_outcome (response_outcome[bank]),
      .handback_valid   (handback_valid),
      .handback         (handback),
      .local_valid      (local_valid),
      .local_op         (local_op),
      .local_done       (local_done),
      .quiescent        (quiescent),
      .free_count       (bank_free[9*bank +: 9]),
      .idle             (watch_idle[bank])
    );

    bcp_clause_bank u_clause_bank (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .load_valid      (clause_load[bank]),
      .load_row        (load_row),
      .load_data       (load_data),
      .request_valid   (clause_bank_valid[bank]),
      .request         (clause_bank_request[bank]),
      .request_source  (clause_bank_source[bank]),
      .fetch_ready     (clause_fetch_ready[bank]),
      .command_ready   (clause_command_ready[bank]),
      .response_valid  (row_valid[bank]),
      .response_walker (row_walker[bank]),
      .response_tag    (row_tag[bank]),
      .response_row    (row_data[bank]),
      .response_taken  (row_taken[bank]),
      .idle            (clause_idle[bank])
    );

    bcp_walker #(
      .INDEX    (bank),
      .NUM_VARS (NUM_VARS)
    ) u_walker (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .stop             (flush_active),
      .literal_push     (literal_push[bank]),
      .literal_head     (literal_head),
      .literal_row      (literal_row),
      .literal_field    (literal_field),
      .literal_full     (literal_full[bank]),
      .walk_request     (walk_request),
      .walk_row         (walk_row),
      .walk_head        (walk_head),
      .walk_index       (walk_index),
      .walk_grant       (walk_grant),
      .read_data        (read_data),
      .table_address    (walker_address[64*bank +: 64]),
      .table_assigned   (walker_assigned[bank]),
      .table_value      (walker_value[bank]),
      .clause_valid     (clause_valid[bank]),
      .clause_request   (clause_request[bank]),
      .clause_ready     (clause_ready[bank]),
      .row_valid        (walker_row_valid[bank]),
      .row_tag          (walker_row_tag[bank]),
      .row_data         (walker_row_data[bank]),
      .insert_valid     (insert_valid[bank]),
      .insert           (insert_request[bank]),
      .insert_ready     (insert_ready[bank]),
      .response_valid   (walker_response_valid[bank]),
      .response_tag     (walker_response_tag),
      .response_outcome (walker_response_outcome),
      .handback_valid   (handback_valid),
      .handback         (handback),
      .local_valid      (local_valid),
      .local_op         (local_op),
      .local_done       (local_done),
      .event_valid      (event_valid[bank]),
      .walker_event     (walker_event[bank]),
      .lane_ok          (lane_ok),
      .idle             (walker_idle[bank]),
      .visit_count      (visit_inc[bank]),
      .skip_count       (skip_inc[bank]),
      .relink_count     (relink_inc[bank])
    );

    assign handback_inc[bank] = handback_valid;
  end

  // implication port
  logic imp_out_valid;
  logic imp_empty;

  bcp_imp_out u_imp_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ok    (lane_ok),
    .imp_valid  (imp_out_valid),
    .imp_data   (imp_data),
    .imp_ready  (imp_ready),
    .empty      (imp_empty)
  );

  assign imp_valid = imp_out_valid && port_rst_n;

  // quiescence, registered
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quiescent <= 1'b0;
    end else begin
      quiescent <= trail_idle && (&walker_idle) && (&watch_idle) && (&clause_idle) && imp_empty;
    end
  end

endmodule
