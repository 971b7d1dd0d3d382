// =============================================================================
// drs_tb.sv: delivery-rate sampler top-level testbench
// =============================================================================

`timescale 1ns/1ps

module drs_tb;

  // ===========================================================================
  // Limits and codes
  // ===========================================================================

  localparam int STIM_DEPTH   = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int ERROR_LIMIT  = 10;
  localparam int WAIT_LIMIT   = 20000;
  localparam int CYCLE_LIMIT  = 2000000;
  localparam int TAIL_CYCLES  = 64;
  localparam int CREDITS      = 16;
  localparam int RING         = 64;
  localparam int BANKS        = 8;

  // The design's default lane count, repeated here because the bench neither
  // overrides the design's parameters nor reaches inside it.
  localparam int LANES        = 8;

  // Figure bounds. Sign-off never passes the plusargs that override them.
  localparam int  LATENCY_LIMIT   = 12;
  localparam real THROUGHPUT_GOAL = real'(LANES) - 0.1;

  localparam logic [3:0] CMD_END   = 4'd0;
  localparam logic [3:0] CMD_SEND  = 4'd1;
  localparam logic [3:0] CMD_ACK   = 4'd2;
  localparam logic [3:0] CMD_RESET = 4'd3;
  localparam logic [3:0] CMD_DRAIN = 4'd4;
  localparam logic [3:0] CMD_MARK  = 4'd5;

  localparam logic [3:0] TAG_END      = 4'd0;
  localparam logic [3:0] TAG_SAMPLE   = 4'd1;
  localparam logic [3:0] TAG_BOUNDARY = 4'd2;

  localparam int MARK_OPEN  = 1;
  localparam int MARK_CLOSE = 2;
  localparam int MARK_HOLD  = 3;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         send_valid;
  logic [95:0]  send_data;
  logic         send_ready;
  logic         ack_valid;
  logic [111:0] ack_data;
  logic         ack_ready;
  logic         sample_valid;
  logic [159:0] sample_data;
  logic         sample_ready;
  logic [527:0] txbus_in;
  logic [527:0] txbus_out;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  drs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .send_valid   (send_valid),
    .send_data    (send_data),
    .send_ready   (send_ready),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .ack_ready    (ack_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .txbus_in     (txbus_in),
    .txbus_out    (txbus_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // options
  bit    options_ready = 0;
  real   period_ns;
  real   low_ns;
  real   high_ns;
  string test_name;
  string case_name;
  int    seed;
  bit    random_ready;
  bit    junk_when_idle;
  bit    trace;
  int    latency_bound;
  real   throughput_bound;

  // vectors
  logic [135:0] stim   [STIM_DEPTH];
  logic [163:0] expected [EXPECT_DEPTH];
  int           expect_pointer;
  bit           boundary_due;

  // values seen at the coming edge
  logic         rst_n_s;
  logic         send_valid_s;
  logic         send_ready_s;
  logic [95:0]  send_data_s;
  logic         ack_valid_s;
  logic         ack_ready_s;
  logic [111:0] ack_data_s;
  logic         sample_valid_s;
  logic         sample_ready_s;
  logic [159:0] sample_data_s;
  logic [527:0] txbus_in_s;
  logic [527:0] txbus_out_s;

  // edge bookkeeping
  int           edge_index;
  logic [7:0]   low_history;
  logic [527:0] bus_previous;
  logic [527:0] bus_before_previous;
  bit           outputs_trusted;
  bit           hold_check;
  logic [159:0] held_data;
  bit           send_taken;
  bit           ack_taken;
  int           send_edge;
  int           ack_edge;

  // ranges and samples of the current reset epoch
  int ranges_epoch;
  int samples_epoch;
  int range_accept_edge [RING];
  int range_bank        [RING];
  bit range_timed       [RING];
  bit range_shown       [RING];

  // latency per start bank
  int latency_count [BANKS];
  int latency_min   [BANKS];
  int latency_max   [BANKS];

  // throughput window
  bit      window_open;
  bit      window_started;
  int      window_first;
  int      window_last;
  longint  window_records;
  longint  total_window_records;
  longint  total_window_cycles;
  int      windows;

  // sample_ready policy
  bit          hold_ready;
  logic [31:0] random_state;
  int          phase_left;
  int          phase_threshold;

  // totals
  event never;
  int error_count;
  int sends_total;
  int acks_total;
  int ranges_total;
  int samples_total;
  int resets_total;

  // ===========================================================================
  // Field helpers
  // ===========================================================================

  function automatic bit is_range(logic [111:0] item);
    return item[1:0] == 2'd0 && item[111:57] == '0;
  endfunction

  function automatic int range_length(logic [111:0] item);
    return int'(item[56:46]) + 1;
  endfunction

  function automatic logic [3:0] tag_at(int index);
    if (index >= EXPECT_DEPTH)
      return TAG_END;
    return expected[index][163:160];
  endfunction

  function automatic string sample_fields(logic [159:0] word);
    string text;
    text = $sformatf("conn %0d seq %0d valid %0d app %0d round %0d lossround %0d delivered %0d interval %0d",
                     word[7:0], word[15:8], word[16], word[17], word[18], word[19], word[45:20], word[65:46]);
    text = {text, $sformatf(" ackel %0d lost %0d roundlost %0d rounds %0d retired %0d mismatched %0d",
                            word[85:66], word[98:86], word[111:99], word[119:112], word[131:120], word[143:132])};
    text = {text, $sformatf(" corrected %0d uncorrectable %0d dropped %0d",
                            word[147:144], word[151:148], word[159:152])};
    return text;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic finish_run();
    $display("summary: case %s, %0d edges, %0d send events, %0d ACK items, %0d ranges, %0d samples, %0d resets",
             case_name, edge_index + 1, sends_total, acks_total, ranges_total, samples_total, resets_total);
    $display("FIGURE cycles %0d", edge_index + 1);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "drs_tb failed");
    end

    // $finish takes effect at the end of the time step, so park the caller
    // to keep anything after it from printing.
    @(never);
  endtask

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL edge %0d (%0.3f ns): %s", edge_index, $realtime, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic stop(string message);
    error_count++;
    $display("BENCH FAIL edge %0d (%0.3f ns): %s", edge_index, $realtime, message);
    finish_run();
  endtask

  // ===========================================================================
  // Options and vectors
  // ===========================================================================

  task automatic read_options();
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.01)
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "backpressure")
      case_name = "workload";
    void'($value$plusargs("case=%s", case_name));

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_ready = test_name == "random" || test_name == "backpressure" || $test$plusargs("backpressure");
    junk_when_idle = test_name != "workload";
    trace = $test$plusargs("trace");

    latency_bound = LATENCY_LIMIT;
    void'($value$plusargs("latency_bound=%d", latency_bound));
    throughput_bound = THROUGHPUT_GOAL;
    void'($value$plusargs("throughput_bound=%f", throughput_bound));
  endtask

  task automatic load_vectors();
    string stim_path;
    string expect_path;
    int    handle;
    int    index;

    stim_path   = {"tests/cases/", case_name, ".stim"};
    expect_path = {"tests/cases/", case_name, ".exp"};

    foreach (stim[i])
      stim[i] = '0;
    foreach (expected[i])
      expected[i] = '0;

    handle = $fopen(stim_path, "r");
    if (handle == 0)
      stop({"cannot open ", stim_path});
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0)
      stop({"cannot open ", expect_path});
    $fclose(handle);

    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);

    // both files must end inside the arrays
    index = 0;
    while (index < STIM_DEPTH && stim[index][135:132] != CMD_END)
      index++;
    if (index == STIM_DEPTH)
      stop({stim_path, " has no end command within the stimulus array"});
    $display("vectors: %s, %0d commands", stim_path, index);
    index = 0;
    while (index < EXPECT_DEPTH && expected[index][163:160] != TAG_END)
      index++;
    if (index == EXPECT_DEPTH)
      stop({expect_path, " has no end word within the expected array"});
    $display("vectors: %s, %0d words", expect_path, index);
  endtask

  // ===========================================================================
  // Clock
  // ===========================================================================

  task automatic run_clock();
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Cycle: drive, sample, edge
  // ===========================================================================

  task automatic apply_ready();
    if (hold_ready)
      sample_ready = 1'b0;
    else if (!random_ready)
      sample_ready = 1'b1;
    else begin
      if (phase_left == 0) begin
        case (next_random() % 6)
          0:       phase_threshold = 0;
          1:       phase_threshold = 64;
          2:       phase_threshold = 128;
          3:       phase_threshold = 192;
          default: phase_threshold = 256;
        endcase
        phase_left = 8 + int'(next_random() % 56);
      end
      phase_left--;
      sample_ready = (next_random() % 256) < phase_threshold;
    end
  endtask

  task automatic drive_background();
    for (int word = 0; word < 16; word++)
      txbus_in[32 * word +: 32] = $urandom();
    txbus_in[527:512] = 16'($urandom());
    scan_in = 8'($urandom());
    if (junk_when_idle && !send_valid)
      send_data = {$urandom(), $urandom(), $urandom()};
    if (junk_when_idle && !ack_valid)
      ack_data = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
    apply_ready();
  endtask

  task automatic sample_ports();
    rst_n_s        = rst_n;
    send_valid_s   = send_valid;
    send_ready_s   = send_ready;
    send_data_s    = send_data;
    ack_valid_s    = ack_valid;
    ack_ready_s    = ack_ready;
    ack_data_s     = ack_data;
    sample_valid_s = sample_valid;
    sample_ready_s = sample_ready;
    sample_data_s  = sample_data;
    txbus_in_s     = txbus_in;
    txbus_out_s    = txbus_out;
  endtask

  // Inputs change at the falling edge and outputs are sampled half way through
  // the low phase, so every decision below uses the values the rising edge sees.
  task automatic cycle();
    #(low_ns / 2.0);
    sample_ports();
    @(posedge clk);
    commit_edge();
    @(negedge clk);
    drive_background();
    if (edge_index >= CYCLE_LIMIT)
      stop("watchdog: cycle limit reached");
  endtask

  // ===========================================================================
  // Edge checks and bookkeeping
  // ===========================================================================

  task automatic new_epoch();
    ranges_epoch  = 0;
    samples_epoch = 0;
    hold_check    = 0;
    resets_total++;
    if (boundary_due) begin
      boundary_due = 0;
      while (tag_at(expect_pointer) == TAG_SAMPLE)
        expect_pointer++;
      if (tag_at(expect_pointer) == TAG_BOUNDARY)
        expect_pointer++;
      else
        fail($sformatf("expected samples have no reset boundary for reset %0d", resets_total));
    end
  endtask

  task automatic receive_sample();
    logic [3:0]   tag;
    logic [159:0] wanted;

    tag = tag_at(expect_pointer);
    if (tag != TAG_SAMPLE) begin
      fail($sformatf("unexpected sample %0d of the epoch: %s", samples_epoch, sample_fields(sample_data_s)));
    end else begin
      wanted = expected[expect_pointer][159:0];
      if (sample_data_s !== wanted) begin
        fail($sformatf("sample %0d (expected word %0d) differs\n  got      %h\n  expected %h\n  got      %s\n  expected %s",
                       samples_epoch, expect_pointer, sample_data_s, wanted,
                       sample_fields(sample_data_s), sample_fields(wanted)));
      end
      expect_pointer++;
    end
    samples_epoch++;
    samples_total++;
  endtask

  task automatic note_ack(logic [111:0] item);
    int slot;
    acks_total++;
    if (window_open) begin
      if (!window_started)
        window_first = edge_index;
      window_started = 1;
      window_last = edge_index;
    end
    if (!is_range(item))
      return;
    slot = ranges_epoch % RING;
    range_accept_edge[slot] = edge_index;
    range_bank[slot]        = int'(item[32:30]);
    range_timed[slot]       = range_length(item) <= BANKS && ranges_epoch == samples_epoch && !hold_ready && !random_ready;
    range_shown[slot]       = 0;
    ranges_epoch++;
    ranges_total++;
    if (window_open)
      window_records += longint'(range_length(item));
  endtask

  task automatic note_latency(int slot);
    int bank;
    int latency;

    // Counted to the edge that raises sample_valid, which is the edge before
    // the sampling point that first sees it.
    latency = edge_index - 1 - range_accept_edge[slot];
    if (!range_timed[slot])
      return;
    bank = range_bank[slot];
    if (latency_count[bank] == 0 || latency < latency_min[bank])
      latency_min[bank] = latency;
    if (latency_count[bank] == 0 || latency > latency_max[bank])
      latency_max[bank] = latency;
    latency_count[bank]++;
  endtask

  task automatic commit_edge();
    bit send_transfer;
    bit ack_transfer;
    bit sample_transfer;
    int slot;

    edge_index++;
    low_history = {low_history[6:0], rst_n_s !== 1'b1};
    send_taken = 0;
    ack_taken  = 0;

    // through-bus, exactly two edges
    if (edge_index >= 2 && txbus_out_s !== bus_before_previous)
      fail($sformatf("txbus_out is not txbus_in of two edges earlier\n  got      %h\n  expected %h",
                     txbus_out_s, bus_before_previous));
    bus_before_previous = bus_previous;
    bus_previous        = txbus_in_s;

    // handshakes around a reset
    if (|low_history[4:1]) begin
      if (send_ready_s !== 1'b0)
        fail("send_ready is not low while reset is in effect");
      if (ack_ready_s !== 1'b0)
        fail("ack_ready is not low while reset is in effect");
    end else if (low_history[5]) begin
      if (send_ready_s !== 1'b1)
        fail("send_ready is not high 4 edges after reset");
      if (ack_ready_s !== 1'b1)
        fail("ack_ready is not high 4 edges after reset");
    end
    if (low_history[4]) begin
      outputs_trusted = 1;
      if (sample_valid_s !== 1'b0)
        fail("sample_valid is not low after reset reached the queue");
    end
    if (outputs_trusted && $isunknown({send_ready_s, ack_ready_s, sample_valid_s}))
      fail("unknown value on a ready or valid output");

    // first edge with rst_n high
    if (!low_history[0] && low_history[1])
      new_epoch();

    // sample valid and ready rules
    if (outputs_trusted) begin
      if (hold_check && !(|low_history[4:0]) && (sample_valid_s !== 1'b1 || sample_data_s !== held_data))
        fail("sample_valid fell or sample_data changed before the sample was accepted");
      hold_check = sample_valid_s === 1'b1 && sample_ready_s !== 1'b1;
      held_data  = sample_data_s;

      if (sample_valid_s === 1'b1) begin
        if ($isunknown(sample_data_s))
          fail("unknown bits in sample_data while sample_valid is high");
        if (samples_epoch >= ranges_epoch) begin
          fail("sample_valid is high with no range outstanding");
        end else begin
          slot = samples_epoch % RING;
          if (!range_shown[slot]) begin
            range_shown[slot] = 1;
            note_latency(slot);
          end
        end
      end
    end

    sample_transfer = outputs_trusted && sample_valid_s === 1'b1 && sample_ready_s === 1'b1;
    if (sample_transfer)
      receive_sample();

    // items; one taken at the first edge of a reset is discarded by the design
    send_transfer = send_valid_s === 1'b1 && send_ready_s === 1'b1;
    ack_transfer  = ack_valid_s === 1'b1 && ack_ready_s === 1'b1;
    if (trace && sample_transfer)
      $display("trace %0d: sample %h", edge_index, sample_data_s);
    if (trace && ack_transfer)
      $display("trace %0d: ACK item %h", edge_index, ack_data_s);
    if (trace && send_transfer)
      $display("trace %0d: send event %h", edge_index, send_data_s);
    if (ack_transfer) begin
      ack_taken = 1;
      ack_edge  = edge_index;
      if (!low_history[0])
        note_ack(ack_data_s);
    end
    if (send_transfer) begin
      send_taken = 1;
      send_edge  = edge_index;
      if (!low_history[0]) begin
        sends_total++;
        if (window_open) begin
          if (!window_started)
            window_first = edge_index;
          window_started = 1;
          window_last = edge_index;
        end
      end
    end

    // Beyond the credited ranges the ACK port may hold its register and one
    // skid entry, so a range beyond 18 outstanding means a credit leak.
    if (ranges_epoch - samples_epoch > CREDITS + 2)
      fail($sformatf("%0d ranges outstanding, more than %0d credits and two port entries allow",
                     ranges_epoch - samples_epoch, CREDITS));
  endtask

  // ===========================================================================
  // Item presentation
  // ===========================================================================

  task automatic present(bit use_send, logic [95:0] send_item, bit use_ack, logic [111:0] ack_item);
    bit send_waiting;
    bit ack_waiting;
    int waited;

    send_waiting = use_send;
    ack_waiting  = use_ack;
    send_valid   = use_send;
    ack_valid    = use_ack;
    if (use_send)
      send_data = send_item;
    if (use_ack)
      ack_data = ack_item;

    waited = 0;
    while (send_waiting || ack_waiting) begin
      cycle();
      if (send_taken && send_waiting) begin
        send_waiting = 0;
        send_valid   = 1'b0;
      end
      if (ack_taken && ack_waiting) begin
        ack_waiting = 0;
        ack_valid   = 1'b0;
      end
      waited++;
      if (waited > WAIT_LIMIT && (send_waiting || ack_waiting))
        stop($sformatf("watchdog: item not accepted in %0d cycles (send %0d, ack %0d)",
                       WAIT_LIMIT, send_waiting, ack_waiting));
    end
  endtask

  task automatic wait_for_samples(string reason);
    int waited;
    waited = 0;
    while (samples_epoch < ranges_epoch) begin
      cycle();
      waited++;
      if (waited > WAIT_LIMIT)
        stop($sformatf("watchdog: %s waited %0d cycles, %0d of %0d samples arrived",
                       reason, WAIT_LIMIT, samples_epoch, ranges_epoch));
    end
  endtask

  task automatic apply_reset(int length, bit from_vectors);
    send_valid   = 1'b0;
    ack_valid    = 1'b0;
    rst_n        = 1'b0;
    boundary_due = from_vectors;
    repeat (length)
      cycle();
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Reset probes
  // ===========================================================================

  function automatic logic [111:0] probe_close();
    logic [111:0] item;
    item        = '0;
    item[1:0]   = 2'd2;
    item[9:2]   = 8'($urandom());
    item[29:10] = 20'($urandom());
    item[33:30] = 4'd2;
    return item;
  endfunction

  function automatic logic [95:0] probe_send();
    logic [95:0] item;
    item        = '0;
    item[57:0]  = 58'({$urandom(), $urandom()});
    return item;
  endfunction

  // The first reset holds both items valid from the second edge on, and the
  // second offers them in the first cycle after rst_n rises. Both must be taken
  // exactly 4 edges after rst_n is first sampled high. The probe send event is
  // dropped and counted, so a third reset clears the count before the vectors.
  task automatic reset_probes();
    int reset_end;

    rst_n = 1'b0;
    cycle();
    send_valid = 1'b1;
    send_data  = probe_send();
    ack_valid  = 1'b1;
    ack_data   = probe_close();
    repeat (3)
      cycle();
    rst_n = 1'b1;
    reset_end = edge_index + 1;
    present(1, send_data, 1, ack_data);
    if (send_edge != reset_end + 4 || ack_edge != reset_end + 4)
      fail($sformatf("items held through reset taken at edges %0d and %0d, not %0d",
                     send_edge, ack_edge, reset_end + 4));

    apply_reset(4, 0);
    reset_end = edge_index + 1;
    present(1, probe_send(), 1, probe_close());
    if (send_edge != reset_end + 4 || ack_edge != reset_end + 4)
      fail($sformatf("items offered after reset taken at edges %0d and %0d, not %0d",
                     send_edge, ack_edge, reset_end + 4));

    apply_reset(4, 0);
  endtask

  // ===========================================================================
  // Vector player
  // ===========================================================================

  task automatic play_vectors();
    int           pointer;
    logic [3:0]   command;
    logic [19:0]  argument;
    logic [111:0] payload;
    logic [3:0]   partner_command;
    logic [19:0]  partner_argument;
    logic [111:0] partner_payload;
    bit           use_send;
    bit           use_ack;
    logic [95:0]  send_item;
    logic [111:0] ack_item;
    int           idle;

    pointer = 0;
    forever begin
      command  = stim[pointer][135:132];
      argument = stim[pointer][131:112];
      payload  = stim[pointer][111:0];

      case (command)
        CMD_END: begin
          hold_ready = 0;
          wait_for_samples("end of vectors");
          repeat (TAIL_CYCLES)
            cycle();
          return;
        end

        CMD_SEND, CMD_ACK: begin
          use_send  = command == CMD_SEND;
          use_ack   = command == CMD_ACK;
          send_item = payload[95:0];
          ack_item  = payload;
          idle      = int'(argument[18:0]);
          if (command == CMD_SEND && payload[111:96] != '0)
            stop($sformatf("stimulus line %0d: send event with payload above bit 95", pointer + 1));

          // item paired with the next one on the other port
          if (argument[19]) begin
            partner_command  = stim[pointer + 1][135:132];
            partner_argument = stim[pointer + 1][131:112];
            partner_payload  = stim[pointer + 1][111:0];
            if (!(partner_command inside {CMD_SEND, CMD_ACK}) || partner_command == command || partner_argument[19])
              stop($sformatf("stimulus line %0d: paired item is not followed by one on the other port", pointer + 1));
            if (partner_command == CMD_SEND) begin
              use_send  = 1;
              send_item = partner_payload[95:0];
            end else begin
              use_ack  = 1;
              ack_item = partner_payload;
            end
            idle += int'(partner_argument[18:0]);
            pointer++;
          end

          repeat (idle)
            cycle();
          present(use_send, send_item, use_ack, ack_item);
        end

        CMD_RESET: begin
          if (argument < 4)
            stop($sformatf("stimulus line %0d: reset of %0d cycles, below the minimum of 4", pointer + 1, argument));
          apply_reset(int'(argument), 1);
        end

        CMD_DRAIN: begin
          hold_ready = 0;
          apply_ready();
          wait_for_samples("drain");
          repeat (int'(argument))
            cycle();
        end

        CMD_MARK: begin
          case (int'(argument))
            MARK_OPEN: begin
              window_open    = 1;
              window_started = 0;
              window_records = 0;
            end
            MARK_CLOSE: begin
              if (!window_open || !window_started)
                fail($sformatf("stimulus line %0d: throughput window closed with no item in it", pointer + 1));
              else begin
                total_window_records += window_records;
                total_window_cycles  += longint'(window_last) - longint'(window_first) + 1;
                windows++;
                $display("window %0d: %0d records in %0d cycles", windows, window_records,
                         window_last - window_first + 1);
              end
              window_open = 0;
            end
            MARK_HOLD: begin
              hold_ready = 1;
              apply_ready();
            end
            default:
              stop($sformatf("stimulus line %0d: unknown mark %0d", pointer + 1, argument));
          endcase
        end

        default:
          stop($sformatf("stimulus line %0d: unknown command %0d", pointer + 1, command));
      endcase
      pointer++;
    end
  endtask

  // ===========================================================================
  // Results
  // ===========================================================================

  task automatic check_end();
    int missing;

    if (tag_at(expect_pointer) == TAG_SAMPLE) begin
      missing = 0;
      while (tag_at(expect_pointer + missing) == TAG_SAMPLE)
        missing++;
      fail($sformatf("%0d expected samples never arrived (first is word %0d: %s)", missing, expect_pointer,
                     sample_fields(expected[expect_pointer][159:0])));
    end else if (tag_at(expect_pointer) == TAG_BOUNDARY) begin
      fail($sformatf("expected samples hold a reset boundary at word %0d that the stimulus never reached",
                     expect_pointer));
    end
  endtask

  task automatic report_throughput();
    real rate;
    if (windows == 0) begin
      if (test_name == "workload")
        fail("the workload vectors mark no throughput window");
      return;
    end
    rate = real'(total_window_records) / real'(total_window_cycles);
    $display("throughput: %0d records in %0d cycles over %0d windows", total_window_records,
             total_window_cycles, windows);
    if (test_name == "workload")
      $display("FIGURE records_per_cycle %0.3f", rate);
    else
      $display("records_per_cycle %0.3f", rate);
    if (test_name == "workload" && rate < throughput_bound)
      fail($sformatf("throughput bound missed: %0.3f records per cycle (%0d records in %0d cycles), below the bound of %0.3f",
                     rate, total_window_records, total_window_cycles, throughput_bound));
  endtask

  task automatic report_latency();
    int worst;
    worst = 0;
    $display("latency from range acceptance to sample_valid, by start bank:");
    $display("  bank  ranges  best  worst");
    for (int bank = 0; bank < BANKS; bank++) begin
      if (latency_count[bank] == 0) begin
        $display("  %4d  %6d     -      -", bank, 0);
        if (test_name == "latency")
          fail($sformatf("no uncontended range of 1 to 8 records started in bank %0d", bank));
      end else begin
        $display("  %4d  %6d  %4d  %5d", bank, latency_count[bank], latency_min[bank], latency_max[bank]);
        if (latency_max[bank] > worst)
          worst = latency_max[bank];
      end
    end
    if (test_name != "latency")
      return;
    $display("FIGURE ack_to_sample_cycles %0d", worst);
    for (int bank = 0; bank < BANKS; bank++)
      if (latency_count[bank] != 0 && latency_max[bank] > latency_bound)
        fail($sformatf("latency bound missed: start bank %0d takes %0d cycles, above the bound of %0d cycles",
                       bank, latency_max[bank], latency_bound));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic clear_state();
    rst_n        = 1'b0;
    send_valid   = 1'b0;
    send_data    = '0;
    ack_valid    = 1'b0;
    ack_data     = '0;
    sample_ready = 1'b1;
    txbus_in     = '0;
    scan_en      = 1'b0;
    scan_in      = '0;

    expect_pointer       = 0;
    boundary_due         = 0;
    edge_index           = -1;
    low_history          = '0;
    bus_previous         = '0;
    bus_before_previous  = '0;
    outputs_trusted      = 0;
    hold_check           = 0;
    held_data            = '0;
    send_taken           = 0;
    ack_taken            = 0;
    send_edge            = -1;
    ack_edge             = -1;
    ranges_epoch         = 0;
    samples_epoch        = 0;
    window_open          = 0;
    window_started       = 0;
    window_first         = 0;
    window_last          = 0;
    window_records       = 0;
    total_window_records = 0;
    total_window_cycles  = 0;
    windows              = 0;
    hold_ready           = 0;
    random_state         = 32'h9E3779B9 ^ seed;
    phase_left           = 0;
    phase_threshold      = 256;
    error_count          = 0;
    sends_total          = 0;
    acks_total           = 0;
    ranges_total         = 0;
    samples_total        = 0;
    resets_total         = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      latency_count[bank] = 0;
      latency_min[bank]   = 0;
      latency_max[bank]   = 0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      range_accept_edge[slot] = 0;
      range_bank[slot]        = 0;
      range_timed[slot]       = 0;
      range_shown[slot]       = 0;
    end
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  task automatic run_bench();
    clear_state();
    drive_background();
    $display("drs_tb: test %s, case %s, seed %0d, period %0.3f ns, sample_ready %s", test_name, case_name,
             seed, period_ns, random_ready ? string'("random") : string'("high"));
    if (test_name == "latency")
      $display("drs_tb: latency bound %0d cycles", latency_bound);
    if (test_name == "workload")
      $display("drs_tb: throughput bound %0.3f records per cycle", throughput_bound);
    load_vectors();
    reset_probes();
    play_vectors();
    check_end();
    report_throughput();
    report_latency();
    finish_run();
  endtask

  initial begin
    read_options();
    options_ready = 1;
    run_bench();
  end

  initial begin
    clk = 1'b0;
    wait (options_ready);
    run_clock();
  end

  // watchdog on simulated time, in case the cycle loop itself stalls
  initial begin
    wait (options_ready);
    #(period_ns * (CYCLE_LIMIT + 1000));
    $display("BENCH FAIL: watchdog on simulated time");
    $fatal(1, "drs_tb watchdog");
  end

endmodule
