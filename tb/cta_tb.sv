// Self-checking top-level testbench of cta, run from the case files in tests/cases.
module cta_tb;

  localparam real         PCLK_PERIOD_NS = 20.0;
  localparam int          MAP_CELLS = 32768;
  localparam int          LIST_WORDS = 64;
  localparam int          MAX_OVERRIDES = 1 << 18;
  localparam int          MAX_EVENTS = 1 << 14;
  localparam int          MAX_WORDS = 1 << 16;
  localparam int          MAX_LISTS = 1 << 12;
  localparam int          CORE_RESET_MIN_CLK = 16;
  localparam int          CORE_RESET_MIN_PCLK = 4;
  localparam int          READY_LOW_EDGES = 2;          // clk edges after rst_n rises with map_ready still low
  localparam int          READY_AFTER_RESET = 4;        // clk edges after rst_n rises until map_ready is high
  localparam int          RESET_SEEN_PCLK = 4;          // pclk cycles until the APB side sees a core reset
  localparam int          PREADY_LIMIT = 64;            // pclk cycles, against about six
  localparam int          PROGRESS_LIMIT = 150000;      // clk cycles without any transfer
  localparam int          BIST_LIMIT = 300000;          // clk cycles for one BIST_WAIT
  localparam int          BIST_POLL = 32;               // pclk cycles between BIST_STATUS reads
  localparam int          BIST_RUN_MIN = 15360;         // clk cycles from request to done on an idle block
  localparam int          BIST_RUN_MAX = 15700;
  localparam int          BIST_CLOSE = 300;             // clk cycles ahead of BIST_RUN_MIN, reads back to back
  localparam int          DRAIN_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h43544131;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h048;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h04C;
  localparam logic [11:0] ADDRESS_LAST = 12'h050;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [31:0] map_data = '0;
  logic        map_valid = 1'b0;
  logic        map_ready;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        trk_last;
  logic        trk_ready = 1'b0;
  logic        alert_warn;
  logic        alert_crit;
  logic [5:0]  alert_track;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_last    (trk_last),
    .trk_ready   (trk_ready),
    .alert_warn  (alert_warn),
    .alert_crit  (alert_crit),
    .alert_track (alert_track),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string       test_name = "";
  logic [31:0] meta [0:5];
  logic [63:0] overrides [0:MAX_OVERRIDES-1];
  logic [63:0] events [0:MAX_EVENTS-1];
  logic [64:0] expected_words [0:MAX_WORDS-1];
  logic [7:0]  expected_alerts [0:MAX_LISTS-1];
  int unsigned stream_length = 0;
  int unsigned event_count = 0;
  int unsigned expected_word_count = 0;
  int unsigned expected_list_count = 0;
  int unsigned override_count = 0;
  logic [31:0] seed = '0;

  // VERDICT
  // The message of a check is formed only when the check fails.
  `define CHECK(condition, message) begin checks++; if (!(condition)) fail(message); end
  bit          failed = 1'b0;
  bit          finished = 1'b0;
  int unsigned checks = 0;

  function automatic void fail(input string message);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    end
  endfunction

  // RANDOM CHOICES
  // Separate generators keep each process's choices independent of the others' timing.
  logic [31:0] reset_random = 32'h1;
  logic [31:0] valid_random = 32'h1;
  logic [31:0] ready_random = 32'h1;
  logic [31:0] data_random = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned pick_reset(input int unsigned range);
    reset_random = xorshift(reset_random);
    return reset_random % range;
  endfunction

  // CLOCKS
  real         clk_period_ns = 7.27;
  real         pclk_phase_ns = 0.0;
  bit          clocks_on = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // MONITOR STATE
  int unsigned cycle = 0;
  int unsigned progress = 0;
  bit          monitor_on = 1'b0;
  bit          reset_done = 1'b0;
  int unsigned cells_accepted = 0;
  bit          first_cell_seen = 1'b0;
  int unsigned ingress_stall_cycles = 0;
  int unsigned track_cycles = 0;
  int unsigned track_spans = 0;
  int unsigned map_end_cycles [$];
  bit          release_watch = 1'b0;
  int unsigned release_cycles = 0;
  bit          word_pending = 1'b0;
  logic [63:0] pending_data = '0;
  logic        pending_last = 1'b0;
  logic [7:0]  alert_previous = '0;
  bit          list_open = 1'b0;
  bit          after_reset = 1'b0;
  int unsigned list_length = 0;
  logic [64:0] list_words [0:LIST_WORDS-1];
  logic [7:0]  list_alert = '0;
  int unsigned lists_received = 0;
  int unsigned words_received = 0;
  int unsigned lists_cut = 0;
  int unsigned words_discarded = 0;

  // LIST CHECK
  function automatic void check_list();
    `CHECK(lists_received < expected_list_count,
          $sformatf("list %0d arrived, but the case expects %0d lists", lists_received, expected_list_count));
    `CHECK(words_received + list_length <= expected_word_count,
          $sformatf("list %0d brings words %0d to %0d, but the case expects %0d words", lists_received,
                    words_received, words_received + list_length - 1, expected_word_count));
    for (int index = 0; index < list_length; index++) begin
      `CHECK(list_words[index] === expected_words[words_received + index],
            $sformatf("list %0d word %0d: got last %0b data %016h, expected last %0b data %016h", lists_received, index,
                      list_words[index][64], list_words[index][63:0], expected_words[words_received + index][64],
                      expected_words[words_received + index][63:0]));
    end
    `CHECK(list_alert === expected_alerts[lists_received],
          $sformatf("list %0d alerts {crit, warn, track}: got %0b %0b %0d, expected %0b %0b %0d", lists_received,
                    list_alert[7], list_alert[6], list_alert[5:0], expected_alerts[lists_received][7],
                    expected_alerts[lists_received][6], expected_alerts[lists_received][5:0]));
    words_received += list_length;
    lists_received++;
  endfunction

  // CORE CLOCK MONITOR
  // Every output is taken as sampled at the rising edge, before the design's own updates at that edge.
  always @(posedge clk) begin
    logic [7:0] alert_now;
    bit         first_offer;

    cycle++;
    alert_now = {alert_crit, alert_warn, alert_track};

    if (monitor_on && !rst_n) begin
      `CHECK(!map_ready, "map_ready is high during the core reset");
      `CHECK(!trk_valid, "trk_valid is high during the core reset");
      `CHECK(alert_now == 8'd0, "the alert ports are not clear during the core reset");
      if (list_open) begin
        lists_cut++;
      end
      list_open = 1'b0;
      after_reset = 1'b1;
      word_pending = 1'b0;
      alert_previous = 8'd0;
      map_end_cycles.delete();
      release_watch = 1'b1;
      release_cycles = 0;
    end

    if (monitor_on && rst_n) begin
      // Control outputs
      if (reset_done) begin
        `CHECK(!$isunknown({map_ready, trk_valid, alert_now}), "a control output is unknown after reset");
        if (trk_valid) begin
          `CHECK(!$isunknown({trk_last, trk_data}), "trk_data or trk_last is unknown while trk_valid is high");
        end
      end

      // Ready after reset
      // The sample at the k-th edge after rst_n rises shows map_ready as the edge before left it.
      if (release_watch) begin
        release_cycles++;
        if (release_cycles <= READY_LOW_EDGES + 1) begin
          `CHECK(!map_ready, $sformatf("map_ready rose at clk edge %0d after rst_n rose, expected low over %0d edges",
                                      release_cycles - 1, READY_LOW_EDGES));
        end else if (map_ready) begin
          release_watch = 1'b0;
        end else if (release_cycles > READY_AFTER_RESET) begin
          fail($sformatf("map_ready was still low after clk edge %0d after rst_n rose", READY_AFTER_RESET));
        end
      end

      // Map cells
      if (map_valid && map_ready) begin
        cells_accepted++;
        first_cell_seen = 1'b1;
        progress++;
        if (cells_accepted % MAP_CELLS == 0) begin
          map_end_cycles.push_back(cycle);
        end
      end
      if (first_cell_seen && map_valid && !map_ready) begin
        ingress_stall_cycles++;
      end

      // Held track word
      if (word_pending) begin
        `CHECK(trk_valid, "trk_valid fell before the word was taken");
        `CHECK(trk_data === pending_data && trk_last === pending_last,
              $sformatf("trk_data changed from %016h to %016h before the word was taken", pending_data, trk_data));
      end
      first_offer = trk_valid && !word_pending && trk_data[62];

      // Alerts and list timing
      if (alert_now != alert_previous) begin
        `CHECK(first_offer || alert_now == 8'd0,
              $sformatf("the alert ports changed from %02h to %02h outside the first word of a list", alert_previous,
                        alert_now));
      end
      alert_previous = alert_now;
      if (first_offer && map_end_cycles.size() != 0) begin
        int unsigned span;
        span = cycle - map_end_cycles.pop_front();
        track_spans++;
        if (span > track_cycles) begin
          track_cycles = span;
        end
      end

      // Track words
      if (trk_valid && trk_ready) begin
        progress++;
        if (trk_data[62]) begin
          `CHECK(!list_open, $sformatf("a first word arrived after word %0d of list %0d without trk_last", list_length,
                                      lists_received));
          list_open = 1'b1;
          list_length = 0;
          list_alert = alert_now;
          after_reset = 1'b0;
        end else if (!list_open) begin
          `CHECK(after_reset, "a track word arrived outside a list");
          words_discarded++;
        end
        if (list_open) begin
          `CHECK(list_length < LIST_WORDS, $sformatf("list %0d is longer than %0d words", lists_received, LIST_WORDS));
          list_words[list_length] = {trk_last, trk_data};
          list_length++;
          if (trk_last) begin
            list_open = 1'b0;
            check_list();
          end
        end
      end
      word_pending = trk_valid && !trk_ready;
      pending_data = trk_data;
      pending_last = trk_last;
    end
  end

  // TRACK LIST RECEIVER
  int unsigned ready_gap = 0;                // per mille
  int unsigned stall_request = 0;
  int unsigned stall_left = 0;

  always @(posedge clk) begin
    ready_random = xorshift(ready_random);
    if (stall_left != 0) begin
      stall_left--;
      trk_ready <= 1'b0;
    end else if (stall_request != 0 && trk_valid) begin
      stall_left = stall_request - 1;
      stall_request = 0;
      trk_ready <= 1'b0;
    end else begin
      trk_ready <= ready_random % 1000 >= ready_gap;
    end
  end

  // WATCHDOG
  int unsigned progress_seen = 0;
  int unsigned idle_cycles = 0;

  always @(posedge clk) begin
    if (progress != progress_seen) begin
      progress_seen = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: nothing moved for %0d clk cycles (cells %0d, lists %0d)", PROGRESS_LIMIT,
                       cells_accepted, lists_received));
      end
    end
  end

  // APB MASTER
  // A transfer is requested by ticket. presetn abandons the transfer in progress, which then answers as aborted.
  int unsigned apb_requests = 0;
  int unsigned apb_answers = 0;
  int unsigned apb_phase = 0;                // 0 idle, 1 setup, 2 access
  int unsigned apb_wait = 0;
  logic [11:0] request_address = '0;
  logic        request_write = 1'b0;
  logic [31:0] request_data = '0;
  logic [31:0] answer_data = '0;
  logic        answer_error = 1'b0;
  bit          answer_aborted = 1'b0;
  int unsigned setup_cycle = 0;              // clk cycle count at the setup phase
  real         setup_time = 0.0;
  real         pclk_rise_time = 0.0;
  int unsigned answer_setup_cycle = 0;       // setup and pready of the last transfer answered
  int unsigned answer_cycle = 0;

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
      if (apb_phase != 0) begin
        answer_data = '0;
        answer_error = 1'b0;
        answer_aborted = 1'b1;
        apb_phase = 0;
        apb_answers++;
      end
    end else begin
      case (apb_phase)
        0: begin
          if (apb_requests != apb_answers) begin
            psel <= 1'b1;
            penable <= 1'b0;
            paddr <= request_address;
            pwrite <= request_write;
            pwdata <= request_write ? request_data : data_random;
            setup_cycle = cycle;
            setup_time = $realtime;
            apb_phase = 1;
          end
        end
        1: begin
          penable <= 1'b1;
          apb_wait = 0;
          apb_phase = 2;
        end
        default: begin
          if (pready) begin
            answer_data = prdata;
            answer_error = pslverr;
            answer_aborted = 1'b0;
            answer_setup_cycle = setup_cycle;
            answer_cycle = cycle;
            psel <= 1'b0;
            penable <= 1'b0;
            apb_phase = 0;
            apb_answers++;
            progress++;
          end else begin
            apb_wait++;
            if (apb_wait > PREADY_LIMIT) begin
              fail($sformatf("pready did not rise within %0d pclk cycles (address %03h, %s)", PREADY_LIMIT,
                             request_address, request_write ? "write" : "read"));
            end
          end
        end
      endcase
    end
  end

  task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    int unsigned ticket;
    wait (apb_requests == apb_answers);
    request_address = address;
    request_write = write;
    request_data = data;
    apb_requests++;
    ticket = apb_requests;
    wait (apb_answers == ticket);
    read_data = answer_data;
    error = answer_error;
    aborted = answer_aborted;
  endtask

  function automatic bit unmapped(input logic [11:0] address);
    return {address[11:2], 2'b00} > ADDRESS_LAST;
  endfunction

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(address, 1'b1, data, read_data, error, aborted);
    `CHECK(!aborted, $sformatf("APB write of %03h was abandoned", address));
    `CHECK(error === unmapped(address), $sformatf("APB write of %08h to %03h answered with PSLVERR %0b", data, address,
                                                 error));
  endtask

  task automatic apb_read_checked(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(address, 1'b0, '0, read_data, error, aborted);
    `CHECK(!aborted, $sformatf("APB read of %03h was abandoned", address));
    `CHECK(error === 1'b0, $sformatf("APB read of %03h answered with PSLVERR", address));
    `CHECK(read_data === expected, $sformatf("APB read of %03h: got %08h, expected %08h", address, read_data, expected));
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(address, 1'b0, '0, read_data, error, aborted);
    `CHECK(!aborted, $sformatf("APB read of %03h was abandoned", address));
    `CHECK(error === 1'b1, $sformatf("APB read of %03h answered without PSLVERR", address));
    `CHECK(read_data === '0, $sformatf("APB read of %03h with PSLVERR returned %08h, expected 0", address, read_data));
  endtask

  // A read of ID has no effect on the core, so it can run across any reset. When it is answered, it must be
  // answered either with the identifier or with PSLVERR and zero data.
  task automatic apb_background_read();
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(ADDRESS_ID, 1'b0, '0, read_data, error, aborted);
    if (!aborted) begin
      `CHECK(error ? read_data === '0 : read_data === ID_VALUE,
            $sformatf("APB read of ID across a reset: PSLVERR %0b, data %08h", error, read_data));
    end
  endtask

  task automatic apb_background_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    apb_transfer(address, 1'b1, data, read_data, error, aborted);
    if (!aborted) begin
      `CHECK(error === unmapped(address), $sformatf("APB write of %03h answered with PSLVERR %0b", address, error));
    end
  endtask

  // MAP STREAM
  logic [31:0] stream_state = '0;
  int unsigned stream_position = 0;          // position of stream_word
  int unsigned override_index = 0;
  logic [31:0] stream_word = '0;
  int unsigned valid_gap = 0;                // per mille

  function automatic void form_stream_word();
    stream_state = xorshift(stream_state);
    if (override_index < override_count && overrides[override_index][63:32] == stream_position) begin
      stream_word = overrides[override_index][31:0];
      override_index++;
    end else begin
      stream_word = {stream_state[31:25], stream_position % MAP_CELLS == 0, stream_state[23:16],
                     16'(32 + stream_state[6:0])};
    end
  endfunction

  // words_wanted of zero sends count cells. Otherwise cells are sent until words_wanted words of the next track
  // list have been taken, which leaves the stream position to timing. No cell goes beyond the stream length, so
  // a SEND after SEND_MID_LIST can ask for the rest of the stream. A cell offered is held until it is taken.
  // The stream is driven at the falling edge. map_valid is cleared one falling edge after the last transfer,
  // unless the next SEND has started by then, so consecutive SEND events leave no gap.
  bit          sending = 1'b0;

  task automatic send_cells(input int unsigned count, input int unsigned words_wanted);
    int unsigned last;
    bit          offered;
    bit          list_seen;
    int unsigned list_taken;
    bit          more;
    last = stream_position + count;
    if (words_wanted != 0 || count > stream_length - stream_position) begin
      last = stream_length;
    end
    offered = 1'b0;
    list_seen = 1'b0;
    list_taken = 0;
    sending = 1'b1;
    more = words_wanted == 0 ? stream_position < last : 1'b1;
    while (more) begin
      @(negedge clk);
      if (!offered) begin
        valid_random = xorshift(valid_random);
        data_random = xorshift(data_random);
        if (stream_position < last && valid_random % 1000 >= valid_gap) begin
          map_valid = 1'b1;
          map_data = stream_word;
          offered = 1'b1;
        end else begin
          map_valid = 1'b0;
          map_data = data_random;
        end
      end

      @(posedge clk);

      if (map_valid && map_ready && rst_n) begin
        offered = 1'b0;
        stream_position++;
        form_stream_word();
      end
      if (trk_valid && trk_ready && rst_n && words_wanted != 0) begin
        if (trk_data[62]) begin
          list_seen = 1'b1;
        end
        if (list_seen) begin
          list_taken++;
          if (trk_last && list_taken < words_wanted) begin
            fail($sformatf("SEND_MID_LIST %0d: the list ended after %0d words", words_wanted, list_taken));
          end
        end
      end
      more = words_wanted == 0 ? stream_position < last : list_taken < words_wanted || offered;
    end
    sending = 1'b0;
    fork
      stop_stream();
    join_none
  endtask

  task automatic stop_stream();
    @(negedge clk);
    if (!sending) begin
      map_valid = 1'b0;
      map_data = data_random;
    end
  endtask

  // RESETS
  // Resets are asserted and released at the falling edge of their own clock. pclk has a phase offset that is never
  // a multiple of 5 ps, so no edge of one clock meets an edge of the other.
  task automatic core_reset(input int unsigned low_cycles, input int unsigned delay_steps);
    fork
      apb_background_read();
    join_none
    #(delay_steps * PCLK_PERIOD_NS / 8.0);
    @(negedge clk);
    rst_n = 1'b0;
    #(low_cycles * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // A read and a write inside a long core reset, from when the APB side has seen it. Both must be refused with
  // PSLVERR and zero data before rst_n rises, without waiting for the core.
  task automatic core_reset_access(input logic [11:0] address, input int unsigned low_cycles);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    wait (apb_requests == apb_answers);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        #(low_cycles * clk_period_ns);
        rst_n = 1'b1;
      end
    join_none
    repeat (RESET_SEEN_PCLK) @(posedge pclk);
    for (int write = 0; write < 2; write++) begin
      apb_transfer(address, 1'(write), 32'hA5A5A5A5, read_data, error, aborted);
      `CHECK(!aborted && !rst_n, $sformatf("APB %s of %03h in the core reset was not answered before rst_n rose",
                                          write ? "write" : "read", address));
      `CHECK(error === 1'b1 && read_data === '0,
            $sformatf("APB %s of %03h in the core reset: PSLVERR %0b, data %08h, expected PSLVERR and zero data",
                      write ? "write" : "read", address, error, read_data));
    end
    wait (rst_n);
  endtask

  task automatic apb_reset(input int unsigned low_cycles);
    #(pick_reset(8) * PCLK_PERIOD_NS / 8.0);
    @(negedge pclk);
    presetn = 1'b0;
    #(low_cycles * PCLK_PERIOD_NS);
    presetn = 1'b1;
  endtask

  task automatic apb_reset_mid(input logic [11:0] address, input int unsigned low_cycles);
    wait (apb_requests == apb_answers);
    fork
      apb_background_write(address, 32'h5A5A5A5A);
    join_none
    wait (apb_phase != 0);
    repeat (1 + pick_reset(5)) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b0;
    #(low_cycles * PCLK_PERIOD_NS);
    presetn = 1'b1;
    wait (apb_requests == apb_answers);
  endtask

  // Both resets at their minimum length, overlapping, with an ID read in flight at a random cycle.
  task automatic resets_both(input int unsigned apb_low_cycles);
    real core_low_ns;
    real apb_delay_ns;
    real core_delay_ns;
    real gap_ns;
    core_low_ns = CORE_RESET_MIN_CLK * clk_period_ns;
    if (core_low_ns < CORE_RESET_MIN_PCLK * PCLK_PERIOD_NS) begin
      core_low_ns = CORE_RESET_MIN_PCLK * PCLK_PERIOD_NS;
    end
    fork
      apb_background_read();
    join_none
    #(pick_reset(64) * PCLK_PERIOD_NS / 8.0);
    gap_ns = pick_reset(32) * 1.25;
    core_delay_ns = pick_reset(2) == 0 ? 0.0 : gap_ns;
    apb_delay_ns = core_delay_ns == 0.0 ? gap_ns : 0.0;
    fork
      begin
        #(core_delay_ns);
        @(negedge clk);
        rst_n = 1'b0;
        #(core_low_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_delay_ns);
        @(negedge pclk);
        presetn = 1'b0;
        #(apb_low_cycles * PCLK_PERIOD_NS);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic initial_reset();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    monitor_on = 1'b1;
    fork
      begin
        repeat (CORE_RESET_MIN_CLK + 4 + pick_reset(8)) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_MIN_PCLK + 1 + pick_reset(4)) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);
    reset_done = 1'b1;
  endtask

  // WAITS
  task automatic wait_cycles(input int unsigned count);
    repeat (count) begin
      @(posedge clk);
      progress++;
    end
  endtask

  task automatic wait_lists(input int unsigned count);
    int unsigned target;
    target = lists_received + count;
    wait (lists_received >= target);
  endtask

  // BIST AT THE END OF A MAP
  // A trial aims its BIST_CTRL write at a chosen offset of the map_ready fall from the acceptance of a map's last
  // cell. map_ready is taken to fall at the first clk edge after the setup phase plus a fixed lag, whose bounds
  // are learnt from every BIST start made with map_ready high. The trial picks the pclk edge of the setup phase
  // and holds the stream back by up to SHIFT_CYCLES cycles at its start, so that the bounds fall well inside one
  // clk cycle. Only the offset counted at the ports decides the outcome, and a missed aim costs a trial.
  localparam int SHIFT_CYCLES = 24;
  real         lag_low = 0.0;                // ns
  real         lag_high = 160.0;
  bit          lag_armed = 1'b0;
  int          sweep_low = 0;                // offsets in clk cycles, positive after the last cell
  int          sweep_high = -1;
  bit          sweep_reached [int];
  int unsigned trials = 0;
  int unsigned trials_lost = 0;

  // The simulator rounds the half period to its time step, so the period in use is measured.
  real         clk_rise_time = 0.0;
  real         clk_step_ns = 0.0;

  always @(posedge clk) begin
    clk_step_ns = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  function automatic void learn_lag(input real setup, input real fall);
    real low;
    real high;
    low = fall - clk_step_ns - setup;
    high = fall - setup;
    if (low > lag_low) begin
      lag_low = low;
    end
    if (high < lag_high) begin
      lag_high = high;
    end

    // A lag that moved starts the bounds again from this fall
    if (lag_low >= lag_high) begin
      lag_low = low;
      lag_high = high;
    end
  endfunction

  always @(posedge clk) begin
    if (lag_armed && apb_phase != 0 && !map_ready) begin
      learn_lag(setup_time, $realtime);
      lag_armed = 1'b0;
    end
  end

  function automatic void skip_list();
    int unsigned length;
    length = 0;
    while (words_received + length < expected_word_count) begin
      length++;
      if (expected_words[words_received + length - 1][64]) begin
        break;
      end
    end
    words_received += length;
    lists_received++;
  endfunction

  // The stream runs from the current position to the map's last cell and on into the next map with map_valid
  // high in every cycle until map_ready falls. The cell offered then is held until the run is over. If the
  // block took cell 0 of the next map before the fall, that map is cut short, so the bench sends it again
  // from cell 0. The task ends when cell 0 of the next map has been taken after the run.
  task automatic bist_at_end(input int unsigned cells, input int unsigned list_index, input int cycles_before,
                             input int cycles_after);
    int unsigned last;
    int unsigned next_map;
    int          target;
    int          shift;
    real         best_margin;
    real         aimed_setup;
    real         fall_time;
    int          offset;
    bit          offered;
    bit          fallen;
    bit          complete;
    bit          next_cut;
    bit          taken_after;
    bit          done;
    int unsigned ticket;
    logic [31:0] saved_state;
    int unsigned saved_index;
    logic [31:0] saved_word;

    last = stream_position + cells - 1;
    next_map = last + 1;
    sweep_low = -cycles_before;
    sweep_high = cycles_after;
    target = 1 + int'(trials % 2);
    for (int value = sweep_high; value >= sweep_low; value--) begin
      if (!sweep_reached.exists(value)) begin
        target = value;
      end
    end
    trials++;
    saved_state = stream_state;
    saved_index = override_index;
    saved_word = stream_word;

    // Aim
    sending = 1'b1;
    @(negedge clk);
    best_margin = -PCLK_PERIOD_NS;
    shift = 0;
    aimed_setup = 0.0;
    for (int candidate = 0; candidate < SHIFT_CYCLES; candidate++) begin
      real fall;
      real setup;
      real margin;
      fall = $realtime + (real'(candidate + int'(cells) - 1 + target) + 0.5) * clk_step_ns;
      setup = fall - clk_step_ns / 2.0 - (lag_low + lag_high) / 2.0;
      setup = pclk_rise_time + real'(longint'((setup - pclk_rise_time) / PCLK_PERIOD_NS)) * PCLK_PERIOD_NS;
      margin = fall - setup - lag_high;
      if (setup + lag_low - (fall - clk_step_ns) < margin) begin
        margin = setup + lag_low - (fall - clk_step_ns);
      end
      if (margin > best_margin) begin
        best_margin = margin;
        shift = candidate;
        aimed_setup = setup;
      end
    end
    ticket = apb_requests + 1;
    fork
      begin
        #(aimed_setup - 0.75 * PCLK_PERIOD_NS - $realtime);
        bist_start(1'b0, 32'h1);
      end
    join_none
    for (int idle = 0; idle < shift; idle++) begin
      map_valid = 1'b0;
      map_data = data_random;
      @(negedge clk);
    end

    // Stream
    offered = 1'b0;
    fallen = 1'b0;
    complete = 1'b0;
    next_cut = 1'b0;
    taken_after = 1'b0;
    done = 1'b0;
    while (!done) begin
      if (!offered) begin
        data_random = xorshift(data_random);
        map_valid = 1'b1;
        map_data = stream_word;
        offered = 1'b1;
      end

      @(posedge clk);

      if (!fallen && !map_ready) begin
        `CHECK(apb_answers >= ticket || apb_requests >= ticket && apb_phase != 0,
              $sformatf("map_ready fell at clk cycle %0d, before the setup phase of the trial's BIST_CTRL write",
                        cycle));
        fallen = 1'b1;
        fall_time = $realtime;
        offset = int'(stream_position) - int'(last);
        complete = stream_position > last;
        next_cut = stream_position > next_map;
        learn_lag(setup_time, fall_time);
        sweep_reached[offset] = 1'b1;
        `CHECK(lists_received == list_index && !list_open,
              $sformatf("%0d lists had arrived when map_ready fell, expected %0d before the trial's map",
                        lists_received, list_index));
        if (!complete) begin
          skip_list();
          trials_lost++;
        end
        $display("BIST at end: trial %0d aimed at %0d, map_ready fell at %0d from the last cell, clk cycle %0d, %s",
                 trials, target, offset, cycle, complete ? "list expected" : "map cut short");
      end
      if (!fallen && apb_answers >= ticket) begin
        fail($sformatf("map_ready did not fall before pready of the trial's BIST_CTRL write (clk cycle %0d)", cycle));
      end

      if (map_valid && map_ready && rst_n) begin
        if (fallen && !taken_after) begin
          taken_after = 1'b1;
          `CHECK({alert_crit, alert_warn, alert_track} == 8'd0, "the alert ports are not clear after the BIST run");
          if (complete) begin
            `CHECK(lists_received > list_index,
                  $sformatf("last cell taken, map_ready fell at offset %0d, but no list of the map came before the run",
                            offset));
          end
        end
        done = fallen && stream_position == next_map;
        offered = 1'b0;
        stream_position++;
        form_stream_word();
        if (!fallen && stream_position == next_map) begin
          saved_state = stream_state;
          saved_index = override_index;
          saved_word = stream_word;
        end
        if (taken_after && next_cut) begin
          next_cut = 1'b0;
          stream_position = next_map;
          stream_state = saved_state;
          override_index = saved_index;
          stream_word = saved_word;
        end
      end

      if (!done) begin
        @(negedge clk);
      end
    end
    sending = 1'b0;
    fork
      stop_stream();
    join_none
  endtask

  // A timed run starts on an idle block. Its request reached the core between the setup phase and pready of
  // the BIST_CTRL write, and each BIST_STATUS read samples between its own, so the bounds below hold for
  // any synchronizer delay.
  bit          bist_timed = 1'b0;
  int unsigned bist_request_setup = 0;
  int unsigned bist_request_answer = 0;

  task automatic bist_start(input bit timed, input logic [31:0] control);
    lag_armed = control[0] && map_ready;
    apb_write_checked(ADDRESS_BIST_CTRL, control);
    lag_armed = 1'b0;
    if (timed) begin
      bist_timed = 1'b1;
      bist_request_setup = answer_setup_cycle;
      bist_request_answer = answer_cycle;
    end
  endtask

  int unsigned bist_shortest = 0;            // run length bounds from the reads so far
  int unsigned bist_longest = 0;

  function automatic void check_bist_time(input logic done);
    int unsigned longest;
    int unsigned shortest;
    if (done) begin
      longest = answer_cycle - bist_request_setup;
      `CHECK(longest >= BIST_RUN_MIN,
            $sformatf("BIST done at most %0d clk cycles after the request, expected at least %0d", longest,
                      BIST_RUN_MIN));
      if (bist_longest == 0) begin
        bist_longest = longest;
      end
    end else begin
      shortest = answer_setup_cycle - bist_request_answer;
      `CHECK(shortest <= BIST_RUN_MAX,
            $sformatf("BIST not done %0d clk cycles after the request, expected by %0d", shortest, BIST_RUN_MAX));
      bist_shortest = shortest;
    end
  endfunction

  // BIST_STATUS is compared once no run is pending or running, so that a done bit left by an earlier run is not
  // taken for this one. Near the end of a timed run it is read back to back.
  task automatic bist_wait(input logic [31:0] expected);
    int unsigned start;
    logic [31:0] status;
    logic [31:0] block_status;
    logic        error;
    bit          aborted;
    bit          done;
    bit          close;
    start = cycle;
    done = 1'b0;
    while (!done) begin
      apb_transfer(ADDRESS_BIST_STATUS, 1'b0, '0, status, error, aborted);
      `CHECK(!aborted && !error, "APB read of BIST_STATUS failed");
      if (bist_timed) begin
        check_bist_time(status[1]);
      end
      if (status[1] && !status[0]) begin
        apb_transfer(ADDRESS_STATUS, 1'b0, '0, block_status, error, aborted);
        `CHECK(!aborted && !error, "APB read of STATUS failed");
        done = !block_status[1];
      end
      if (!done) begin
        if (cycle - start > BIST_LIMIT) begin
          fail($sformatf("BIST did not finish within %0d clk cycles", BIST_LIMIT));
        end
        close = bist_timed && cycle - bist_request_setup + BIST_CLOSE >= BIST_RUN_MIN;
        if (!close) begin
          repeat (BIST_POLL) @(posedge pclk);
        end
      end
    end
    if (bist_timed) begin
      $display("BIST run of %0d to %0d clk cycles from the request to done", bist_shortest, bist_longest);
    end
    bist_timed = 1'b0;
    bist_shortest = 0;
    bist_longest = 0;
    `CHECK(status === expected, $sformatf("BIST_STATUS: got %08h, expected %08h", status, expected));
  endtask

  // FIGURES
  task automatic print_figures();
    `CHECK(track_spans != 0, "no map was followed by its track list, so track_cycles was not measured");
    `CHECK(first_cell_seen, "no cell was accepted, so ingress_stall_cycles was not measured");
    $display("FIGURE track_cycles %0d", track_cycles);
    $display("FIGURE ingress_stall_cycles %0d", ingress_stall_cycles);
    `CHECK(track_cycles <= MAP_CELLS, $sformatf("track_cycles %0d exceeds %0d", track_cycles, MAP_CELLS));
  endtask

  // END OF RUN
  task automatic finish_run();
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    `CHECK(!list_open, $sformatf("list %0d is still open at the end", lists_received));
    `CHECK(lists_received == expected_list_count,
          $sformatf("received %0d lists, expected %0d", lists_received, expected_list_count));
    `CHECK(words_received == expected_word_count,
          $sformatf("received %0d track words, expected %0d", words_received, expected_word_count));
    if (trials != 0) begin
      for (int value = sweep_low; value <= sweep_high; value++) begin
        `CHECK(sweep_reached.exists(value),
              $sformatf("no BIST_AT_END trial had map_ready fall %0d cycles from the last cell", value));
      end
      $display("BIST at end: %0d trials, %0d maps cut short, offsets %0d to %0d reached", trials, trials_lost,
               sweep_low, sweep_high);
    end
    $display("cells %0d, lists %0d, words %0d, lists cut %0d, words discarded %0d, cycles %0d, checks %0d",
             cells_accepted, lists_received, words_received, lists_cut, words_discarded, cycle, checks);
    if (!failed) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // CASE LOADING
  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      `CHECK(clk_period_ns > 0.0, "+period_ns must be positive");
    end
    folder = {"tests/cases/", test_name, "/"};
    meta[4] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    `CHECK(!$isunknown(meta[4]) && meta[4] != '0, {folder, "meta.hex: no nonzero seed on line 4"});
    if (failed) begin
      return;
    end
    stream_length = meta[0];
    event_count = meta[1];
    expected_word_count = meta[2];
    expected_list_count = meta[3];
    seed = meta[4];
    override_count = meta[5];
    `CHECK(event_count > 0 && event_count <= MAX_EVENTS, $sformatf("%0d events do not fit", event_count));
    `CHECK(override_count <= MAX_OVERRIDES, $sformatf("%0d cell overrides do not fit", override_count));
    `CHECK(expected_word_count <= MAX_WORDS, $sformatf("%0d track words do not fit", expected_word_count));
    `CHECK(expected_list_count <= MAX_LISTS, $sformatf("%0d lists do not fit", expected_list_count));
    if (failed) begin
      return;
    end
    $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    if (override_count != 0) begin
      $readmemh({folder, "cells.hex"}, overrides, 0, override_count - 1);
    end
    if (expected_word_count != 0) begin
      $readmemh({folder, "expect_trk.hex"}, expected_words, 0, expected_word_count - 1);
    end
    if (expected_list_count != 0) begin
      $readmemh({folder, "expect_alert.hex"}, expected_alerts, 0, expected_list_count - 1);
    end
    for (int index = 0; index < int'(event_count); index++) begin
      `CHECK(!$isunknown(events[index]), $sformatf("events.hex line %0d is unreadable", index));
    end
    for (int index = 1; index < int'(override_count); index++) begin
      `CHECK(overrides[index][63:32] > overrides[index - 1][63:32],
            $sformatf("cells.hex line %0d is out of order", index));
    end
    `CHECK(events[event_count - 1][63:56] == 8'hFF, "events.hex does not end with END");

    stream_state = seed;
    reset_random = seed ^ 32'h5EED0001;
    valid_random = seed ^ 32'h5EED0002;
    ready_random = seed ^ 32'h5EED0003;
    data_random = seed ^ 32'h5EED0004;
    form_stream_word();
    pclk_phase_ns = (5 * pick_reset(4000) + 2) / 1000.0;
  endtask

  // EVENT SCRIPT
  task automatic run_events();
    logic [7:0]  op;
    logic [23:0] arg0;
    logic [31:0] arg1;
    for (int index = 0; index < int'(event_count); index++) begin
      op = events[index][63:56];
      arg0 = events[index][55:32];
      arg1 = events[index][31:0];
      progress++;
      case (op)
        8'h01: send_cells(arg1, 0);
        8'h02: apb_write_checked(arg0[11:0], arg1);
        8'h03: apb_read_checked(arg0[11:0], arg1);
        8'h04: core_reset(arg1, arg0);
        8'h05: apb_reset(arg1);
        8'h06: wait_cycles(arg1);
        8'h07: wait_lists(arg1);
        8'h08: stall_request = arg1;
        8'h09: bist_start(arg0[0], arg1);
        8'h0A: bist_wait(arg1);
        8'h0B: valid_gap = arg1;
        8'h0C: ready_gap = arg1;
        8'h0D: send_cells(0, arg1);
        8'h0E: apb_read_error(arg0[11:0]);
        8'h0F: apb_reset_mid(arg0[11:0], arg1);
        8'h10: resets_both(arg1);
        8'h11: print_figures();
        8'h12: core_reset_access(arg0[11:0], arg1);
        8'h13: bist_at_end(arg1, arg0[23:12], int'(arg0[7:4]), int'(arg0[3:0]));
        8'hFF: finish_run();
        default: fail($sformatf("events.hex line %0d has the unknown operation %02h", index, op));
      endcase
    end
  endtask

  initial begin : script
    load_case();
    clocks_on = 1'b1;
    initial_reset();
    run_events();
  end

endmodule
