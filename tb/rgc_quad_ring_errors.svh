  // RING ERRORS

  localparam int TARGET_LEG = 2;               // the leg that the malformed packets address
  localparam int LOST_READ_LEG = 1;
  localparam logic [7:0] FETCH_CLK_RESET = 8'h04;
  localparam logic [7:0] FETCH_BAD_ADDRESS = 8'h08;
  localparam logic [7:0] FETCH_REFUSED = 8'h10;

  // read-write registers with their fields and reset values
  localparam int FIELD_ADDRESS [8] = '{'h0001, 'h0002, 'h0003, 'h0006, 'h0007, 'h000A, 'h000B, 'h000D};
  localparam logic [31:0] FIELD_MASK [8] = '{32'h00000F07, 32'h00FF01FF, 32'h000001FF, 32'h0000000F, 32'h0000FFFF, 32'h00000FFF, 32'h00000FFF, 32'h001F0FFF};
  localparam logic [31:0] FIELD_RESET [8] = '{32'h00000A00, 32'h00000008, 32'h00000008, 32'h00000000, 32'h0000FFFF, 32'h00000800, 32'h00000400, 32'h00180000};

  // A packet that the addressed leg must drop and count, or that no leg executes.
  task automatic send_malformed(int hop, logic [7:0] command, int address, int length, bit counted);
    send_packet({8'(hop), command, 16'(address), 32'h00000005}, length);
    repeat (12) @(negedge ring_clk);
    if (counted)
      drops_expected[hop]++;
  endtask

  task automatic check_drops(string what);
    logic [7:0] status;
    logic [7:0] drops;
    logic [31:0] data;
    for (int leg = 0; leg < LEGS; leg++) begin
      fetch(leg, 8, status, drops, data);
      if (drops != 8'(drops_expected[leg]))
        fail($sformatf("%s: leg %0d drop count %0d, expected %0d", what, leg, drops, drops_expected[leg]));
    end
  endtask

  task automatic raw_read(int leg, int address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] drops;
    send_packet({8'(leg), 8'h02, 16'(address), 32'h0}, 4);
    for (int tries = 0; ; tries++) begin
      fetch(leg, 8, status, drops, data);
      if (!status[FETCH_PENDING])
        break;
      if (tries >= FETCH_TRIES)
        fatal($sformatf("leg %0d read of %h still pending", leg, address));
    end
    if (drops != 8'(drops_expected[leg]))
      fail($sformatf("leg %0d drop count %0d after a read of %h, expected %0d", leg, drops, address, drops_expected[leg]));
  endtask

  task automatic expect_read_status(int leg, int address, logic [7:0] expected, string what);
    logic [7:0] status;
    logic [31:0] data;
    raw_read(leg, address, status, data);
    if (status != expected || data != 32'h0)
      fail($sformatf("%s: leg %0d read of %h returns status %h data %h, expected status %h", what, leg, address, status, data, expected));
  endtask

  task automatic expect_fetch(int leg, logic [7:0] status_expected, logic [31:0] data_expected, string what);
    logic [7:0] status;
    logic [7:0] drops;
    logic [31:0] data;
    fetch(leg, 8, status, drops, data);
    if (status != status_expected || data != data_expected || drops != 8'(drops_expected[leg]))
      fail($sformatf("%s: leg %0d fetch returns status %h drops %0d data %h, expected %h %0d %h", what, leg, status, drops, data, status_expected, drops_expected[leg], data_expected));
  endtask

  task automatic expect_sticky(int leg, logic [31:0] expected, string what);
    logic [31:0] status;
    read_register(leg, ADDRESS_STATUS, status);
    if ((status & STICKY_MASK) != expected)
      fail($sformatf("%s: leg %0d STATUS %h, expected sticky bits %h", what, leg, status, expected));
  endtask

  task automatic pulse_clk_reset(longint at_cycle, int length);
    while (cycle < at_cycle)
      @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    reset_checks = 1'b1;
    wait_cycles(length - 3);
    rst_n = 1'b1;
    wait_cycles(2);
    reset_checks = 1'b0;
  endtask

  task automatic test_ring_errors();
    logic [31:0] id;
    logic [31:0] data;
    logic [7:0] status;
    logic [7:0] drops;
    longint fall;
    int lost;
    int kept;
    int dropped;
    string outcome;

    release_resets();
    repeat (10) @(negedge ring_clk);

    // fetch with no read since the ring reset
    for (int leg = 0; leg < LEGS; leg++)
      expect_fetch(leg, 8'h00, 32'h0, "fetch with no read");

    // each leg gets its own value by hop count
    for (int leg = 0; leg < LEGS; leg++)
      write_register(leg, ADDRESS_SET_NEXT, 4 + leg);
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_SET_NEXT, data);
      if (data != 32'(4 + leg))
        fail($sformatf("leg %0d SET_NEXT reads %h, written %h", leg, data, 4 + leg));
    end
    read_register(TARGET_LEG, ADDRESS_ID, id);
    expect_fetch(TARGET_LEG, FETCH_VALID, id, "repeated fetch");

    // malformed packets
    send_malformed(TARGET_LEG, 8'h01, ADDRESS_SET_NEXT, 7, 1'b1);
    send_malformed(TARGET_LEG, 8'h01, ADDRESS_SET_NEXT, 9, 1'b1);
    send_malformed(TARGET_LEG, 8'h02, ADDRESS_ID, 3, 1'b1);
    send_malformed(TARGET_LEG, 8'h02, ADDRESS_ID, 5, 1'b1);
    send_malformed(TARGET_LEG, 8'h07, ADDRESS_SET_NEXT, 8, 1'b1);
    send_malformed(TARGET_LEG, 8'h00, ADDRESS_SET_NEXT, 8, 1'b1);
    send_malformed(TARGET_LEG, 8'h00, 0, 1, 1'b1);
    send_malformed(TARGET_LEG, 8'h01, ADDRESS_SET_NEXT, 20, 1'b1);
    send_malformed(TARGET_LEG + 1, 8'h02, ADDRESS_ID, 12, 1'b1);
    check_drops("malformed packets");

    // hop counts past the stack
    send_malformed(LEGS, 8'h01, ADDRESS_SET_NEXT, 8, 1'b0);
    send_malformed(255, 8'h01, ADDRESS_SET_NEXT, 8, 1'b0);
    check_drops("packets past the last leg");
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_SET_NEXT, data);
      if (data != 32'(4 + leg))
        fail($sformatf("leg %0d SET_NEXT reads %h after packets it had to drop or pass on", leg, data));
    end

    // fetches of the wrong length
    // They are answered as they pass, and counted as drops at their end.
    fetch(TARGET_LEG, 6, status, drops, data);
    if (status != FETCH_VALID || drops != 8'(drops_expected[TARGET_LEG]))
      fail($sformatf("short fetch replies status %h drops %0d", status, drops));
    drops_expected[TARGET_LEG]++;
    fetch(TARGET_LEG, 10, status, drops, data);
    if (status != FETCH_VALID || drops != 8'(drops_expected[TARGET_LEG]) || data != 32'(4 + TARGET_LEG))
      fail($sformatf("long fetch replies status %h drops %0d data %h", status, drops, data));
    drops_expected[TARGET_LEG]++;
    check_drops("fetches of the wrong length");

    // read right behind a read
    send_packet({8'(TARGET_LEG), 8'h02, 16'(ADDRESS_ID), 32'h0}, 4);
    send_packet({8'(TARGET_LEG), 8'h02, 16'(ADDRESS_SET_DELAY), 32'h0}, 4);
    repeat (20) @(negedge ring_clk);
    fetch(TARGET_LEG, 8, status, drops, data);
    if (drops == 8'(drops_expected[TARGET_LEG] + 1) ? status != FETCH_VALID || data != id : drops != 8'(drops_expected[TARGET_LEG]) || status != FETCH_VALID || data != 32'h0000FFFF)
      fail($sformatf("read behind a read: status %h drops %0d data %h", status, drops, data));
    outcome = drops == 8'(drops_expected[TARGET_LEG]) ? "taken" : "dropped";
    $display("leg %0d: a read right behind a read is %s", TARGET_LEG, outcome);
    drops_expected[TARGET_LEG] = int'(drops);
    wait_leg_free(TARGET_LEG);

    // read-only and unmapped addresses
    write_register(TARGET_LEG, ADDRESS_ID, 32'h0);
    for (int leg = 0; leg < LEGS; leg++)
      expect_sticky(leg, leg == TARGET_LEG ? 32'h1 << STATUS_WRITE_IGNORED : 32'h0, "write to ID");
    write_register(TARGET_LEG, ADDRESS_COMMAND, COMMAND_CLEAR_STICKY);
    expect_sticky(TARGET_LEG, 32'h0, "CLEAR_STICKY");
    write_register(TARGET_LEG, ADDRESS_UNMAPPED, 32'h1);
    expect_sticky(TARGET_LEG, 32'h1 << STATUS_WRITE_IGNORED, "write to an unmapped address");
    write_register(TARGET_LEG, ADDRESS_COMMAND, COMMAND_CLEAR_STICKY);
    expect_read_status(TARGET_LEG, ADDRESS_UNMAPPED, FETCH_BAD_ADDRESS, "unmapped register");
    expect_fetch(TARGET_LEG, FETCH_BAD_ADDRESS, 32'h0, "repeated fetch of a bad address");
    expect_read_status(TARGET_LEG, 'h0E00, FETCH_BAD_ADDRESS, "address 0E00");
    expect_read_status(TARGET_LEG, ADDRESS_ACTIVE_COEF + 3 * taps, FETCH_BAD_ADDRESS, "active coefficient past the model");

    // unused bits read 0
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 8; k++) begin
        write_register(leg, FIELD_ADDRESS[k], 32'hFFFFFFFF);
        read_register(leg, FIELD_ADDRESS[k], data);
        if (data != FIELD_MASK[k])
          fail($sformatf("leg %0d register %h reads %h with every bit written, expected %h", leg, FIELD_ADDRESS[k], data, FIELD_MASK[k]));
        write_register(leg, FIELD_ADDRESS[k], FIELD_RESET[k]);
      end

    // gains, each at its own address
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 6; k++)
        write_register(leg, ADDRESS_GAIN1_I + k, {14'h3FFF, 18'(18'h01111 * (k + 1) + leg)});
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 6; k++) begin
        read_register(leg, ADDRESS_GAIN1_I + k, data);
        if (data != 32'(18'(18'h01111 * (k + 1) + leg)))
          fail($sformatf("leg %0d gain %0d reads %h", leg, k, data));
      end
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 6; k++)
        write_register(leg, ADDRESS_GAIN1_I + k, k[0] ? 32'h0 : 32'h00010000);

    // starts refused while a capture waits for its fill
    for (int leg = 0; leg < LEGS; leg++) begin
      write_register(leg, ADDRESS_CAPTURE_LENGTH, 16);
      write_register(leg, ADDRESS_COMMAND, COMMAND_CAPTURE_START);
      read_register(leg, ADDRESS_STATUS, data);
      if (!data[STATUS_CAPTURE_BUSY] || !data[STATUS_OBS_FILL] || data[STATUS_CAPTURE_DONE])
        fail($sformatf("leg %0d STATUS %h, a capture must wait for the observation fill", leg, data));
      write_register(leg, ADDRESS_COMMAND, COMMAND_CAPTURE_START);
      expect_sticky(leg, 32'h1 << STATUS_START_REFUSED, "CAPTURE_START during a capture");
      write_register(leg, ADDRESS_COMMAND, COMMAND_CLEAR_STICKY);
      expect_sticky(leg, 32'h0, "CLEAR_STICKY");
      write_register(leg, ADDRESS_COMMAND, COMMAND_REPLAY_START);
      expect_sticky(leg, 32'h1 << STATUS_START_REFUSED, "REPLAY_START during a capture");
      read_register(leg, ADDRESS_STATUS, data);
      if (data[STATUS_REPLAY_BUSY] || data[STATUS_REPLAY_DONE])
        fail($sformatf("leg %0d STATUS %h, a refused replay ran", leg, data));
      expect_read_status(leg, ADDRESS_CAPTURE + 2 * leg + 1, FETCH_REFUSED, "capture read during a capture");
    end

    // reads lost to a clk reset
    // The reset is swept across a read, so that it comes before, while and after the read runs in the clk domain.
    // A read that reaches the leg once its clk domain is in reset is dropped, and the fetch then shows the read before, which is of ID as well.
    lost = 0;
    kept = 0;
    dropped = 0;
    read_register(LOST_READ_LEG, ADDRESS_ID, data);
    for (int offset = 0; offset <= 96; offset += 4) begin
      send_packet({8'(LOST_READ_LEG), 8'h02, 16'(ADDRESS_ID), 32'h0}, 4);
      fall = frame_fall_cycle;
      pulse_clk_reset(fall + offset, 20);
      repeat (40) @(negedge ring_clk);
      fetch(LOST_READ_LEG, 8, status, drops, data);
      if (!(status == FETCH_VALID && data == id) && !(status == FETCH_CLK_RESET && data == 32'h0))
        fail($sformatf("read of ID with rst_n %0d cycles after its packet: status %h data %h", offset, status, data));
      if (drops == 8'(drops_expected[LOST_READ_LEG] + 1))
        dropped++;
      else if (drops != 8'(drops_expected[LOST_READ_LEG]))
        fail($sformatf("leg %0d drop count %0d after a clk reset, expected %0d or one more", LOST_READ_LEG, drops, drops_expected[LOST_READ_LEG]));
      else if (status == FETCH_VALID)
        kept++;
      else
        lost++;
      drops_expected[LOST_READ_LEG] = int'(drops);
    end
    $display("leg %0d: of the reads swept by a clk reset %0d were dropped, %0d lost and %0d ran", LOST_READ_LEG, dropped, lost, kept);
    if (lost == 0 || kept == 0)
      fail("the clk reset sweep never crossed a read");
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_STATUS, data);
      if (data != (32'h1 << STATUS_RES_FILL | 32'h1 << STATUS_OBS_FILL))
        fail($sformatf("leg %0d STATUS %h after a clk reset", leg, data));
      read_register(leg, ADDRESS_SET_NEXT, data);
      if (data != 32'h0)
        fail($sformatf("leg %0d SET_NEXT %h after a clk reset", leg, data));
    end

    // drop count saturation
    for (int leg = 0; leg < LEGS; leg++)
      write_register(leg, ADDRESS_SET_NEXT, 8 + leg);
    for (int k = 0; k < 260; k++)
      send_packet({8'(TARGET_LEG), 8'h00, 48'h0}, 2);
    repeat (12) @(negedge ring_clk);
    drops_expected[TARGET_LEG] = 255;
    check_drops("260 more drops");

    // ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_reset_checks = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_reset_checks = 1'b0;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    for (int leg = 0; leg < LEGS; leg++) begin
      drops_expected[leg] = 0;
      expect_fetch(leg, 8'h00, 32'h0, "fetch after a ring reset");
    end
    for (int leg = 0; leg < LEGS; leg++) begin
      read_register(leg, ADDRESS_SET_NEXT, data);
      if (data != 32'(8 + leg))
        fail($sformatf("leg %0d SET_NEXT reads %h after a ring reset, written %h", leg, data, 8 + leg));
    end
  endtask
