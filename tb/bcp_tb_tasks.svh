  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_tag(int tag, int timeout = 20000);
    int waited = 0;
    while (!chk.marker_seen(tag)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout)
        bench_fail($sformatf("cycle %0d: no marker for tag %0d after %0d cycles", cycle, tag, timeout));
    end
  endtask

  task automatic wait_sent(int timeout = 20000);
    int waited = 0;
    while (cmdq.size() || dec_busy) begin
      @(posedge clk);
      waited++;
      if (waited > timeout)
        bench_fail($sformatf("cycle %0d: %0d commands not accepted after %0d cycles", cycle, cmdq.size(), timeout));
    end
  endtask

  task automatic wait_idle(int timeout = 20000);
    int waited = 0;
    while (cmdq.size() || dec_busy || !chk.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout)
        bench_fail($sformatf("cycle %0d: engine not idle after %0d cycles (%0d markers outstanding)",
                             cycle, timeout, chk.markers.size()));
    end
  endtask

  task automatic fence(int timeout = 20000);
    int tag = push_fence();
    wait_tag(tag, timeout);
  endtask

  // unassign every variable in the view, then fence
  task automatic clear_all();
    int vars[$];
    vars_from_level(0, vars);
    push_unassigns(vars);
    fence();
    if (chk.count_assigned() != 0)
      bench_fail($sformatf("cycle %0d: %0d variables still assigned after unassigning all", cycle, chk.count_assigned()));
    chk.current_level = 0;
  endtask

  // registers

  // every APB access goes through one process, so that the transfer code
  // exists once in the compiled bench
  apb_request_t apb_requests[$];
  int apb_next_id = 0;
  bit [31:0] apb_rdata[int];
  bit [1:0] apb_result[int];

  initial begin
    forever begin
      apb_request_t request;
      bit [31:0] rdata;
      bit err, abandoned;
      apb_edge();
      while (apb_requests.size()) begin
        request = apb_requests.pop_front();
        apb.access(request.write, request.addr, request.data, rdata, err, abandoned);
        apb_rdata[request.id] = rdata;
        apb_result[request.id] = {abandoned, err};
      end
    end
  end

  task automatic apb_call(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                          output bit err, output bit abandoned);
    apb_request_t request;
    int id = ++apb_next_id;
    request.write = write;
    request.addr = addr;
    request.data = wdata;
    request.id = id;
    apb_requests.push_back(request);
    while (!apb_result.exists(id))
      apb_edge();
    rdata = apb_rdata[id];
    {abandoned, err} = apb_result[id];
    apb_rdata.delete(id);
    apb_result.delete(id);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit err, abandoned;
    apb_call(0, addr, 0, data, err, abandoned);
    if (err || abandoned)
      bench_fail($sformatf("APB read of 0x%03h ended with pslverr", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit err, abandoned;
    bit [31:0] unused;
    apb_call(1, addr, data, unused, err, abandoned);
    if (err || abandoned)
      bench_fail($sformatf("APB write of 0x%03h ended with pslverr", addr));
  endtask

  task automatic clear_counters();
    bit [31:0] data;
    wait_idle();
    reg_write(A_CTRL, 32'h2);
    chk.clear_counts();
    reg_read(A_COMMANDS, data);
    if (data != 0)
      bench_fail($sformatf("COMMANDS reads %0d after CTRL.CLEAR", data));
  endtask

  task automatic read_counter(bit [11:0] addr, output longint value);
    bit [31:0] data;
    reg_read(addr, data);
    value = data;
  endtask

  task automatic expect_counter(string name, bit [11:0] addr, longint expected);
    longint value;
    read_counter(addr, value);
    if (value != (expected & 32'hFFFFFFFF))
      bench_fail($sformatf("cycle %0d: %s reads %0d, the bench counted %0d", cycle, name, value, expected));
  endtask

  // every counter against the lanes and commands seen, at an idle point
  task automatic do_check_counters(string where);
    longint visits, skips, relinks, dropped, handbacks, busy, sum, bank_visits, bad;
    bit [31:0] status;
    wait_idle();
    expect_counter("IMPLIED", A_IMPLIED, chk.n_implied);
    expect_counter("CONFLICTS", A_CONFLICTS, chk.n_conflicts);
    expect_counter("DEFERRED", A_DEFERRED, chk.n_deferred);
    expect_counter("COMMANDS", A_COMMANDS, chk.n_commands);
    read_counter(A_BAD_COMMANDS, bad);
    if (bad > chk.n_bad || bad < chk.n_bad - chk.bad_slack)
      bench_fail($sformatf("cycle %0d: BAD_COMMANDS reads %0d, the bench counted %0d (%0d of them flushed)",
                           cycle, bad, chk.n_bad, chk.bad_slack));
    read_counter(A_VISITS, visits);
    read_counter(A_SKIPS, skips);
    read_counter(A_RELINKS, relinks);
    read_counter(A_DROPPED, dropped);
    read_counter(A_HANDBACKS, handbacks);
    read_counter(A_BUSY_CYCLES, busy);
    sum = 0;
    for (int b = 0; b < 4; b++) begin
      read_counter(A_BANK_VISITS0 + 12'(4 * b), bank_visits);
      sum += bank_visits;
    end
    if (sum != visits)
      bench_fail($sformatf("%s: BANK_VISITS add up to %0d, VISITS reads %0d", where, sum, visits));
    if (visits < skips + relinks + chk.n_implied + chk.n_reason_conflicts + dropped)
      bench_fail($sformatf("%s: VISITS %0d is below the visits the lanes need (skips %0d, relinks %0d, implied %0d, conflicts %0d, dropped %0d)",
                           where, visits, skips, relinks, chk.n_implied, chk.n_reason_conflicts, dropped));
    if (handbacks > visits)
      bench_fail($sformatf("%s: HANDBACKS %0d above VISITS %0d", where, handbacks, visits));
    if (busy > cycle)
      bench_fail($sformatf("%s: BUSY_CYCLES %0d above the cycles run", where, busy));
    reg_read(A_STATUS, status);
    if (!status[ST_RUNNING] || !status[ST_QUIESCENT] || status[ST_LOAD])
      bench_fail($sformatf("%s: STATUS 0x%02h when idle after RUN", where, status));
    $display("%s: visits %0d skips %0d relinks %0d handbacks %0d implied %0d deferred %0d conflicts %0d dropped %0d commands %0d",
             where, visits, skips, relinks, handbacks, chk.n_implied, chk.n_deferred, chk.n_conflicts, dropped, chk.n_commands);
  endtask

  task automatic read_bank_free(int bank, output int now, output int fewest);
    bit [31:0] data;
    reg_read(A_BANK_FREE0 + 12'(4 * bank), data);
    now = data[8:0];
    fewest = data[24:16];
    if (fewest > now)
      bench_fail($sformatf("BANK_FREE%0d: fewest %0d above now %0d", bank, fewest, now));
  endtask

  // resets

  task automatic drop_traffic();
    cmdq.delete();
    ldq.delete();
    dec_busy = 0;
    ld_busy = 0;
    dec_valid <= 0;
    ld_valid <= 0;
    dec_gap_loaded = 0;
    ld_gap_loaded = 0;
  endtask

  task automatic start_up(real length_ns = 50.0);
    rst_n = 0;
    presetn = 0;
    #(length_ns);
    presetn = 1;
    #($urandom_range(0, 1000) / 1000.0);
    rst_n = 1;
    core_checks = 1;
    apb.check_enable = 1;
    wait_cycles(2);
  endtask

  task automatic core_reset(real length_ns);
    #0.013;
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
    if (chk != null)
      chk.reset();
  endtask

  // load a database through the load port and start the engine

  int load_gap_max = 0;
  bit load_all_rows = 0;
  bit load_shuffle = 0;
  bit load_overwrite = 0;
  bit load_bad_beat = 0;
  bit expect_capacity_low = 0;
  string image_root = "tests/cases/bench/";

  task automatic do_load_db(string name);
    string folder = {image_root, name};
    load_beat_t beats[$];
    load_beat_t early[$];
    bit [31:0] data;
    int waited;
    bcp_db fresh;

    for (int b = 0; b < 4; b++) begin
      $readmemh($sformatf("%s/clause_b%0d.hex", folder, b), img_clause, b * 256, b * 256 + 255);
      $readmemh($sformatf("%s/watch_b%0d.hex", folder, b), img_watch, b * 256, b * 256 + 255);
    end
    fresh = new(name);
    for (int b = 0; b < 4; b++) begin
      bit [63:0] rows[ROWS];
      for (int r = 0; r < ROWS; r++) begin
        fresh.set_clause_row(b, r, img_clause[b * 256 + r]);
        rows[r] = img_watch[b * 256 + r];
      end
      fresh.set_watch_image(b, rows);
    end
    if (fresh.pointers.size() == 0)
      bench_fail($sformatf("database %s: no clause read from %s", name, folder));
    db = fresh;

    // beats: every head row, and the other rows that hold something
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < ROWS; r++) begin
        load_beat_t beat;
        beat.gap = 0;
        if (r < fresh.head_rows || img_watch[b * 256 + r] != 0 || load_all_rows) begin
          beat.addr = {2'd1, 2'(b), 8'(r)};
          beat.data = {64'd0, img_watch[b * 256 + r]};
          beats.push_back(beat);
        end
        if (img_clause[b * 256 + r] != 0 || load_all_rows) begin
          beat.addr = {2'd0, 2'(b), 8'(r)};
          beat.data = img_clause[b * 256 + r];
          beats.push_back(beat);
        end
      end
    if (load_shuffle)
      beats.shuffle();
    if (load_overwrite)
      for (int i = 0; i < 24; i++) begin
        load_beat_t junk = beats[$urandom_range(0, beats.size() - 1)];
        junk.data = {$urandom, $urandom, $urandom, $urandom};
        if (junk.addr[11:10] == 1) begin
          junk.data[127:64] = 0;
          if (junk.addr[7:0] < fresh.head_rows)
            junk.data[63] = 0;
        end
        early.push_back(junk);
      end
    if (load_bad_beat) begin
      load_beat_t junk;
      junk.addr = {2'($urandom_range(2, 3)), 10'($urandom)};
      junk.data = {$urandom, $urandom, $urandom, $urandom};
      early.push_back(junk);
    end
    foreach (early[i])
      beats.push_front(early[i]);
    foreach (beats[i]) begin
      beats[i].gap = load_gap_max ? $urandom_range(0, load_gap_max) : 0;
      ldq.push_back(beats[i]);
    end

    // RUN is written with the last beat still in flight
    waited = 0;
    while (ldq.size() > 1) begin
      @(posedge clk);
      if (++waited > 20 * beats.size() + 1000)
        bench_fail($sformatf("load of %s: %0d beats left after %0d cycles", name, ldq.size(), waited));
    end
    start_engine(name);
  endtask

  task automatic start_engine(string name);
    bit [31:0] data;
    int waited = 0;
    if (chk == null) begin
      chk = new(db);
      chk.verbose = $test$plusargs("verbose");
    end else begin
      chk.db = db;
      chk.reset();
    end
    chk.cycle = cycle;
    reg_read(A_STATUS, data);
    if (!data[ST_LOAD] || data[ST_RUNNING])
      bench_fail($sformatf("load of %s: STATUS 0x%02h before RUN", name, data));
    reg_write(A_CTRL, 32'h1);
    do begin
      reg_read(A_STATUS, data);
      if (++waited > 50)
        bench_fail($sformatf("load of %s: STATUS 0x%02h, RUNNING never rose", name, data));
    end while (!data[ST_RUNNING]);
    if (data[ST_LOAD] || data[ST_ERROR])
      bench_fail($sformatf("load of %s: STATUS 0x%02h after RUN", name, data));
    engine_running = 1;
    if (data[ST_LOAD_ERROR] != load_bad_beat)
      bench_fail($sformatf("load of %s: STATUS.LOAD_ERROR is %0d", name, data[ST_LOAD_ERROR]));

    reg_read(A_CONFIG, data);
    num_vars_dut = data[10:0];
    head_rows_dut = data[23:16];
    if (num_vars_dut < 640 || num_vars_dut > 1024 || head_rows_dut != (num_vars_dut + 13) / 14)
      bench_fail($sformatf("CONFIG reads NUM_VARS %0d HEAD_ROWS %0d", num_vars_dut, head_rows_dut));
    if (head_rows_dut != db.head_rows)
      bench_fail($sformatf("the images are made for HEAD_ROWS %0d but CONFIG reads %0d", db.head_rows, head_rows_dut));
    if (db.max_var >= num_vars_dut)
      bench_fail($sformatf("database %s needs variable %0d but NUM_VARS is %0d", name, db.max_var, num_vars_dut));
    db.num_vars = num_vars_dut;

    expect_capacity_low = 0;
    for (int b = 0; b < 4; b++) begin
      int now, fewest;
      int expected = 2 * (256 - head_rows_dut) - db.entries[b];
      read_bank_free(b, now, fewest);
      if (now != expected || fewest != expected)
        bench_fail($sformatf("load of %s: BANK_FREE%0d reads %0d (fewest %0d), the image leaves %0d",
                             name, b, now, fewest, expected));
      if (expected < RESERVE)
        expect_capacity_low = 1;
    end
    reg_read(A_STATUS, data);
    if (data[ST_CAPACITY_LOW] != expect_capacity_low)
      bench_fail($sformatf("load of %s: STATUS.CAPACITY_LOW is %0d", name, data[ST_CAPACITY_LOW]));

    $display("loaded %s: %0d clauses, entries %0d %0d %0d %0d, NUM_VARS %0d, at cycle %0d", name,
             db.pointers.size(), db.entries[0], db.entries[1], db.entries[2], db.entries[3], num_vars_dut, cycle);
  endtask

  // core reset, then load again
  task automatic reload(string name, real length_ns = 40.0);
    drop_traffic();
    core_reset(length_ns);
    ctl_mode = CTL_NONE;
    wait_cycles(2);
    load_db(name);
  endtask

  // random APB accesses in the background

  bit apb_noise = 0;
  int apb_noise_count = 0;
  bit allow_pslverr = 0;
  initial begin
    #0.003;
    void'($urandom(seed + 2));
    forever begin
      bit [31:0] data;
      bit err, abandoned;
      bit [11:0] addr;
      int pick;
      apb_edge();
      if (!apb_noise || presetn !== 1'b1)
        continue;
      repeat ($urandom_range(0, 20)) apb_edge();
      if (!apb_noise)
        continue;
      pick = $urandom_range(0, 9);
      if (pick < 6) begin
        addr = 12'($urandom_range(1, 23) * 4);
        apb_call(0, addr, 0, data, err, abandoned);
      end else if (pick < 8) begin
        addr = 12'($urandom_range(24, 1023) * 4);
        apb_call(0, addr, 0, data, err, abandoned);
        if (!err && !abandoned && data != 0)
          bench_fail($sformatf("reserved address 0x%03h reads 0x%08h", addr, data));
      end else begin
        addr = 12'($urandom_range(24, 1023) * 4);
        apb_call(1, addr, $urandom, data, err, abandoned);
      end
      if (err && rst_n === 1'b1 && !allow_pslverr)
        bench_fail($sformatf("APB access to 0x%03h ended with pslverr outside core reset", addr));
      apb_noise_count++;
    end
  end

  // the long tasks run in one service process and are requested by name
  string service_op = "";
  string service_arg = "";
  bit service_busy = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (!service_busy)
        continue;
      case (service_op)
        "load": do_load_db(service_arg);
        "counters": do_check_counters(service_arg);
        default: bench_fail({"bench: no service ", service_op});
      endcase
      service_busy = 0;
    end
  end

  task automatic service(string op, string arg);
    service_op = op;
    service_arg = arg;
    service_busy = 1;
    while (service_busy)
      @(posedge clk);
  endtask

  task automatic load_db(string name);
    service("load", name);
  endtask

  task automatic check_counters(string where);
    service("counters", where);
  endtask
