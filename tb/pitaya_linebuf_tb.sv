`timescale 1ns / 1ps

module pitaya_linebuf_tb;

  // SIZES
  localparam int WORDS = 1280;            // 640 luma words, then 640 chroma words
  localparam int WORD_SAMPLES = 12;
  localparam int WINDOW_SAMPLES = 16;
  localparam int BANKS = 8;
  localparam int OFFSETS = 12;
  localparam longint READ_LATENCY = 2;    // edges from the request edge to the response edge
  localparam int ERROR_LIMIT = 20;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'd0;
  wire  [1:0]   scan_out;

  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [1:0]   req_owner = 2'd0;
  logic [10:0]  req_word = 11'd0;
  logic [3:0]   req_offset = 4'd0;
  logic [119:0] req_data = 120'd0;

  wire          rsp_valid;
  wire  [1:0]   rsp_owner;
  wire  [159:0] rsp_data;

  pitaya_linebuf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_owner  (req_owner),
    .req_word   (req_word),
    .req_offset (req_offset),
    .req_data   (req_data),
    .rsp_valid  (rsp_valid),
    .rsp_owner  (rsp_owner),
    .rsp_data   (rsp_data)
  );

  // RUN STATE
  string  test_name;
  int     errors;
  longint edge_count;
  longint cycle_limit;
  real    period_ns;
  real    high_ns;
  real    low_ns;
  bit     reset_seen;
  logic [63:0] random_state;

  // REFERENCE STORAGE
  logic [119:0] stored_word [WORDS];
  bit           stored_known [WORDS];

  // EXPECTED RESPONSES
  typedef struct {
    longint       request_edge;
    logic [1:0]   owner;
    logic [159:0] window;
    logic [15:0]  known;
    int           first_word;
    int           offset;
  } response_t;

  response_t pending [$];

  // STATISTICS
  longint reads;
  longint writes;
  longint responses;
  longint samples_checked;
  longint resets;
  longint latency_min;
  longint latency_max;
  int     window_seen [BANKS][OFFSETS];   // reads compared with all 16 samples known

  // MESSAGES
  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
    $display("BENCH FAIL: test %s", test_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that a seed gives the same traffic in every simulator.
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [119:0] random_word();
    logic [127:0] bits;
    for (int part = 0; part < 4; part++)
      bits[32*part +: 32] = random32();
    return bits[119:0];
  endfunction

  function automatic logic [1:0] random_owner();
    return 2'(random32());
  endfunction

  // CLOCK
  initial begin
    int period_ps;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // WATCHDOG
  // The main thread counts edges and stops at cycle_limit. This one also covers a thread that stops
  // advancing.
  initial begin
    longint limit;
    real     period;
    limit = 200000;
    period = 0.909;
    void'($value$plusargs("cycles=%d", limit));
    void'($value$plusargs("period_ns=%f", period));
    #((limit + 1000) * period);
    abort("watchdog: simulation time exceeded");
  end

  // REFERENCE MODEL
  function automatic int last_word(input int first_word, input int offset);
    return first_word + (offset + WINDOW_SAMPLES - 1) / WORD_SAMPLES;
  endfunction

  function automatic bit legal_read(input int first_word, input int offset);
    return first_word >= 0 && offset >= 0 && offset < OFFSETS && last_word(first_word, offset) < WORDS;
  endfunction

  task automatic gather(input int first_word, input int offset, output logic [159:0] window,
                        output logic [15:0] known);
    int sample;
    int word;
    for (int lane = 0; lane < WINDOW_SAMPLES; lane++) begin
      sample = offset + lane;
      word = first_word + sample / WORD_SAMPLES;
      window[10*lane +: 10] = stored_word[word][10*(sample % WORD_SAMPLES) +: 10];
      known[lane] = stored_known[word];
    end
  endtask

  task automatic forget_storage();
    for (int word = 0; word < WORDS; word++)
      stored_known[word] = 1'b0;
  endtask

  // RESPONSE CHECK
  // Called once a cycle after the falling edge, when the outputs hold what the last rising edge registered.
  task automatic check_outputs();
    response_t expected;
    longint    latency;
    if ($isunknown(rsp_valid) || $isunknown(rsp_owner)) begin
      error($sformatf("rsp_valid %b or rsp_owner %b unknown after reset", rsp_valid, rsp_owner));
      return;
    end

    // valid
    if (!rsp_valid) begin
      if (pending.size() > 0 && pending[0].request_edge + READ_LATENCY <= edge_count) begin
        error($sformatf("no response to the read of word %0d offset %0d requested at edge %0d",
                        pending[0].first_word, pending[0].offset, pending[0].request_edge));
        void'(pending.pop_front());
      end
      return;
    end
    if (pending.size() == 0) begin
      error("rsp_valid high with no read outstanding");
      return;
    end

    // latency, owner and window
    expected = pending.pop_front();
    responses++;
    latency = edge_count - expected.request_edge;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != READ_LATENCY)
      error($sformatf("read of word %0d offset %0d answered after %0d cycles, expected %0d",
                      expected.first_word, expected.offset, latency, READ_LATENCY));
    if (rsp_owner !== expected.owner)
      error($sformatf("read of word %0d offset %0d: owner %0d, expected %0d", expected.first_word,
                      expected.offset, rsp_owner, expected.owner));
    for (int lane = 0; lane < WINDOW_SAMPLES; lane++) begin
      if (expected.known[lane]) begin
        samples_checked++;
        if (rsp_data[10*lane +: 10] !== expected.window[10*lane +: 10]) begin
          error($sformatf("read of word %0d offset %0d: sample %0d is %0d, expected %0d", expected.first_word,
                          expected.offset, lane, rsp_data[10*lane +: 10], expected.window[10*lane +: 10]));
          break;
        end
      end
    end
    if (&expected.known)
      window_seen[expected.first_word % BANKS][expected.offset]++;
  endtask

  // CYCLES
  // Every task below waits for the falling edge, checks the outputs and then drives the inputs for the
  // next rising edge, so the bench never races the design's registers.
  task automatic next_cycle();
    @(negedge clk);
    edge_count++;
    if (!rst_n)
      reset_seen = 1'b1;
    if (reset_seen)
      check_outputs();
    if (edge_count > cycle_limit)
      abort($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
  endtask

  // Inputs other than req_valid are random while no request is made.
  task automatic drive_noise();
    req_valid = 1'b0;
    req_write = 1'(random32());
    req_owner = random_owner();
    req_word = 11'(random32());
    req_offset = 4'(random32());
    req_data = random_word();
  endtask

  function automatic logic [1:0] slot_owner();
    return 2'((edge_count + 1) % 4);
  endfunction

  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      next_cycle();
      rst_n = 1'b1;
      drive_noise();
    end
  endtask

  task automatic read_window(input int first_word, input int offset, input logic [1:0] owner);
    response_t expected;
    if (!legal_read(first_word, offset))
      abort($sformatf("bench: illegal read of word %0d offset %0d", first_word, offset));
    next_cycle();
    rst_n = 1'b1;
    drive_noise();
    req_valid = 1'b1;
    req_write = 1'b0;
    req_owner = owner;
    req_word = 11'(first_word);
    req_offset = 4'(offset);
    expected.request_edge = edge_count + 1;
    expected.owner = owner;
    expected.first_word = first_word;
    expected.offset = offset;
    gather(first_word, offset, expected.window, expected.known);
    pending.push_back(expected);
    reads++;
  endtask

  task automatic write_word(input int word, input logic [119:0] data, input logic [1:0] owner);
    if (word < 0 || word >= WORDS)
      abort($sformatf("bench: write to word %0d", word));
    next_cycle();
    rst_n = 1'b1;
    drive_noise();
    req_valid = 1'b1;
    req_write = 1'b1;
    req_owner = owner;
    req_word = 11'(word);
    req_data = data;
    stored_word[word] = data;
    stored_known[word] = 1'b1;
    writes++;
  endtask

  // A synchronous reset drops every read in flight. The specification does not say that the stored words
  // survive a reset, so the reference forgets them all.
  task automatic reset_for(input int cycles);
    repeat (cycles) begin
      next_cycle();
      rst_n = 1'b0;
      drive_noise();
      pending.delete();
    end
    forget_storage();
    resets++;
  endtask

  // TRAFFIC HELPERS
  function automatic int random_offset();
    return random_below(OFFSETS);
  endfunction

  function automatic int random_first_word(input int offset);
    return random_below(WORDS - last_word(0, offset));
  endfunction

  // A read whose window holds word, as its first, second or third word.
  task automatic read_covering(input int word, input logic [1:0] owner);
    int position;
    int offset;
    for (int attempt = 0; attempt < 16; attempt++) begin
      position = random_below(3);
      offset = position == 2 ? 9 + random_below(3) : random_offset();
      if (legal_read(word - position, offset)) begin
        read_window(word - position, offset, owner);
        return;
      end
    end
    read_window(word, 0, owner);
  endtask

  task automatic random_access(input int read_percent, input int write_percent, input bit any_owner);
    int choice;
    int offset;
    logic [1:0] owner;
    logic [119:0] data;
    choice = random_below(100);
    owner = any_owner ? random_owner() : slot_owner();
    if (choice < read_percent) begin
      offset = random_offset();
      read_window(random_first_word(offset), offset, owner);
    end else if (choice < read_percent + write_percent) begin
      data = random_word();
      write_word(random_below(WORDS), data, owner);
    end else begin
      idle();
    end
  endtask

  task automatic fill_storage();
    for (int word = 0; word < WORDS; word++)
      write_word(word, random_word(), slot_owner());
  endtask

  task automatic drain();
    idle(int'(READ_LATENCY) + 2);
  endtask

  // RUNS
  // Every first word and offset in turn, twice, over freshly written storage.
  task automatic run_windows();
    fill_storage();
    for (int first_word = 0; first_word < WORDS; first_word++)
      for (int offset = 0; offset < OFFSETS; offset++)
        if (legal_read(first_word, offset))
          read_window(first_word, offset, slot_owner());
    fill_storage();
    for (int offset = OFFSETS - 1; offset >= 0; offset--)
      for (int first_word = WORDS - 1; first_word >= 0; first_word--)
        if (legal_read(first_word, offset))
          read_window(first_word, offset, slot_owner());
    drain();
    for (int bank = 0; bank < BANKS; bank++)
      for (int offset = 0; offset < OFFSETS; offset++)
        if (window_seen[bank][offset] == 0)
          error($sformatf("bench: no window checked from bank %0d at offset %0d", bank, offset));
  endtask

  // Reads, writes and idle cycles at random, with random owners. A quarter of the requests land on or
  // next to the last word written.
  task automatic run_random();
    int recent;
    int offset;
    logic [119:0] data;
    fill_storage();
    recent = 0;
    for (int step = 0; step < 30000; step++) begin
      if (random_below(4) == 0) begin
        case (random_below(3))
          0: begin
            recent = (recent + random_below(5) + WORDS - 2) % WORDS;
            data = random_word();
            write_word(recent, data, random_owner());
          end
          1: read_covering(recent, random_owner());
          default: begin
            offset = random_offset();
            if (legal_read(recent, offset))
              read_window(recent, offset, random_owner());
            else
              idle();
          end
        endcase
      end else begin
        random_access(45, 35, 1'b1);
        if (req_valid && req_write)
          recent = int'(req_word);
      end
    end
    drain();
  endtask

  // Writes and reads of one word in the same and adjacent cycles, from every bank and at every position
  // of the word in the window.
  task automatic run_hazards();
    int word;
    fill_storage();
    for (int round = 0; round < 1200; round++) begin
      word = (random_below(WORDS / BANKS) * BANKS + round) % WORDS;
      case (round % 8)
        0: begin
          write_word(word, random_word(), slot_owner());
          read_covering(word, slot_owner());
        end
        1: begin
          read_covering(word, slot_owner());
          write_word(word, random_word(), slot_owner());
          read_covering(word, slot_owner());
        end
        2: begin
          write_word(word, random_word(), slot_owner());
          write_word(word, random_word(), slot_owner());
          read_covering(word, slot_owner());
          read_covering(word, slot_owner());
        end
        3: begin
          read_covering(word, slot_owner());
          idle();
          write_word(word, random_word(), slot_owner());
          idle();
          read_covering(word, slot_owner());
        end
        4: begin
          // Every word of an in-flight window is rewritten behind it.
          if (legal_read(word, 11)) begin
            read_window(word, 11, slot_owner());
            write_word(word, random_word(), slot_owner());
            write_word(word + 1, random_word(), slot_owner());
            write_word(word + 2, random_word(), slot_owner());
            read_window(word, 11, slot_owner());
          end
        end
        5: begin
          // Another row of the same three banks, written while the read is in flight.
          if (legal_read(word, 10) && word + 2 + BANKS < WORDS) begin
            read_window(word, 10, slot_owner());
            write_word(word + BANKS, random_word(), slot_owner());
            write_word(word + 1 + BANKS, random_word(), slot_owner());
            read_window(word, 10, slot_owner());
            read_window(word + BANKS, 10, slot_owner());
          end
        end
        6: begin
          repeat (4) begin
            write_word(word, random_word(), slot_owner());
            read_window(word, 0, slot_owner());
          end
        end
        default: begin
          if (word >= 2 && legal_read(word - 2, 9)) begin
            write_word(word, random_word(), slot_owner());
            read_window(word - 2, 9 + random_below(3), slot_owner());
            write_word(word - 2, random_word(), slot_owner());
            read_window(word - 2, 9 + random_below(3), slot_owner());
          end
        end
      endcase
      if (random_below(2) == 0)
        idle(random_below(3));
    end
    drain();
  endtask

  // Each slot of four cycles idle, reading or writing, all 81 patterns, owners from the slot count. A read
  // after a write in the slot before covers the word just written in half the cases.
  task automatic run_slots();
    int pattern;
    int action;
    int last_written;
    int offset;
    fill_storage();
    while (slot_owner() != 2'd0)
      idle();
    last_written = 0;
    for (int code = 0; code < 81; code++) begin
      repeat (6) begin
        pattern = code;
        for (int slot = 0; slot < 4; slot++) begin
          action = pattern % 3;
          pattern = pattern / 3;
          case (action)
            0: idle();
            1: begin
              if (random_below(2) == 0) begin
                read_covering(last_written, slot_owner());
              end else begin
                offset = random_offset();
                read_window(random_first_word(offset), offset, slot_owner());
              end
            end
            default: begin
              last_written = random_below(WORDS);
              write_word(last_written, random_word(), slot_owner());
            end
          endcase
        end
      end
    end
    drain();
  endtask

  // Resets in the middle of traffic, at every stage of a read in flight, followed by an access in the
  // first cycle after the reset.
  task automatic run_reset();
    int base;
    int offset;
    int word;
    logic [1:0] owner;
    logic [119:0] data;
    fill_storage();
    for (int round = 0; round < 48; round++) begin
      base = random_below(WORDS - 40);
      for (int word_index = 0; word_index < 24; word_index++) begin
        data = random_word();
        write_word(base + word_index, data, slot_owner());
      end
      repeat (20 + random_below(80)) begin
        word = base + random_below(22);
        if (random_below(4) == 0) begin
          data = random_word();
          write_word(word, data, slot_owner());
        end else begin
          offset = random_offset();
          owner = random_owner();
          read_window(word, offset, owner);
        end
      end

      // reads in flight at the reset, 0 to 3 cycles before it
      repeat (round % 4 == 0 ? 1 : 2) begin
        word = base + random_below(22);
        offset = random_offset();
        owner = random_owner();
        read_window(word, offset, owner);
      end
      idle(round % 4);
      reset_for(4 + random_below(9));

      // first cycle after the reset
      word = base + random_below(22);
      offset = random_offset();
      owner = random_owner();
      data = random_word();
      case (round % 3)
        0: read_window(word, offset, owner);
        1: begin
          write_word(word, data, owner);
          read_covering(word, ~owner);
        end
        default: begin
          write_word(word, data, owner);
          data = random_word();
          write_word(word + 1, data, ~owner);
          read_window(word, offset, owner);
        end
      endcase
    end
    drain();
    reset_for(6);
    read_window(0, 0, 2'd3);
    drain();
  endtask

  // Long quiet stretches with random request fields and req_valid low, single reads between them, and
  // writes offered without req_valid, which must change nothing.
  task automatic run_idle();
    int word;
    int offset;
    idle(300);
    fill_storage();
    idle(300);
    for (int round = 0; round < 200; round++) begin
      word = random_below(WORDS - 2);
      offset = random_below(9);
      for (int cycle = 0; cycle < 4; cycle++) begin
        next_cycle();
        rst_n = 1'b1;
        drive_noise();
        req_write = 1'b1;
        req_word = 11'(word + random_below(2));
      end
      read_window(word, offset, slot_owner());
      idle(random_below(40) + 1);
    end
    drain();
  endtask

  // MAIN
  initial begin
    longint seed;
    errors = 0;
    edge_count = 0;
    reset_seen = 1'b0;
    reads = 0;
    writes = 0;
    responses = 0;
    samples_checked = 0;
    resets = 0;
    latency_min = 1000;
    latency_max = 0;
    pending.delete();
    forget_storage();
    for (int word = 0; word < WORDS; word++)
      stored_word[word] = 120'd0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int offset = 0; offset < OFFSETS; offset++)
        window_seen[bank][offset] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "windows";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    cycle_limit = 200000;
    void'($value$plusargs("cycles=%d", cycle_limit));

    // power-up reset
    rst_n = 1'b0;
    reset_for(8);

    case (test_name)
      "windows": run_windows();
      "random":  run_random();
      "hazards": run_hazards();
      "slots":   run_slots();
      "reset":   run_reset();
      "idle":    run_idle();
      default:   abort($sformatf("unknown test %s", test_name));
    endcase

    idle(4);
    if (pending.size() != 0)
      error($sformatf("%0d reads still without a response", pending.size()));
    if (responses == 0)
      error("no response was checked");
    $display("reads %0d, writes %0d, resets %0d, responses %0d, samples checked %0d", reads, writes, resets,
             responses, samples_checked);
    $display("FIGURE read_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", edge_count);
    if (latency_min != latency_max)
      error($sformatf("read latency from %0d to %0d cycles", latency_min, latency_max));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
