// ==============================================================================
// ibiza_gnn_tb.sv
// Self-checking top-level testbench
// ==============================================================================

`timescale 1ns/1ps

module ibiza_gnn_tb;

  // ----------------------------------------------------------------------------
  // Specification figures
  // ----------------------------------------------------------------------------

  localparam int LANES           = 3;
  localparam int LATENCY         = 36000 / LANES;
  localparam int QUEUE_DEPTH     = 4;
  localparam int LAYERS          = 3;
  localparam int MAP_CLEAR       = 256;
  localparam int RESET_DELAY     = 3;
  localparam int GATHER_START    = 19;
  localparam int MESSAGE_FIRST   = 34;
  localparam int GATHER_REQUESTS = 15;
  localparam int RATE_REQUIRED   = 23500;
  localparam int GATHER_LIMIT    = 5;
  localparam int GROUPS          = (128 + LANES - 1) / LANES;
  localparam int STALL_MAX       = (6 * LANES > 12) ? 6 * LANES - 12 : 0;
  localparam int BUILD_EXTRA     = (6 * 128 + 32 > 16 * GROUPS) ? 6 * 128 + 32 - 16 * GROUPS : 0;
  localparam int CMAX            = BUILD_EXTRA + LAYERS * GROUPS * (66 + STALL_MAX) + 224;
  localparam int GROUP_CYCLES    = LAYERS * (16 + MESSAGE_FIRST + 16);
  localparam int READOUT_COLUMNS = 32;
  localparam int ADMIT_AFTER     = 2 * CMAX + 40 - LATENCY;

  // Admission timing
  localparam int TAKE_DELAY      = 6;
  localparam int START_EMPTY     = 1;
  localparam int START_NODES     = LANES + 3;
  localparam int LISTS_EMPTY     = 6;
  localparam int LISTS_BASE      = 16;
  localparam int LISTS_STEP      = 6;
  localparam int CLEAR_EMPTY     = 1;
  localparam int CLEAR_EXTRA     = 4;
  localparam int PACKET_GAP      = 2;
  localparam int QUEUE_FREE      = 2;

  // The end of the map clear is checked two cycles early, to allow for a
  // different count of the synchronizer edges.
  localparam int CLEAR_MARGIN    = 2;
  localparam int STALL_LIMIT     = 60000;
  localparam int DRAIN_CYCLES    = 200;
  localparam int MAX_ERRORS      = 20;

  localparam int IN_DEPTH        = 16384;
  localparam int EXP_DEPTH       = 1024;

  // ----------------------------------------------------------------------------
  // Case file encoding
  // ----------------------------------------------------------------------------

  localparam bit [7:0] OP_BEAT        = 8'h00;
  localparam bit [7:0] OP_RESET       = 8'h01;
  localparam bit [7:0] OP_SYNC        = 8'h02;
  localparam bit [7:0] OP_IDLE        = 8'h03;
  localparam bit [7:0] OP_SOURCE      = 8'h04;
  localparam bit [7:0] OP_SINK        = 8'h05;
  localparam bit [7:0] OP_WAIT_OUTPUT = 8'h06;
  localparam bit [7:0] OP_END         = 8'h07;

  localparam int FLAG_TLAST        = 0;
  localparam int FLAG_TUSER        = 1;
  localparam int FLAG_EVENT_END    = 2;
  localparam int FLAG_EVENT_HEADER = 3;
  localparam int FLAG_PIXEL        = 4;
  localparam int FLAG_STEADY       = 5;
  localparam int FLAG_NO_GAP       = 6;

  localparam int KIND_PARTIAL         = 0;
  localparam int KIND_GATHER_FREE     = 1;
  localparam int KIND_GATHER_CONFLICT = 2;
  localparam int KIND_HELD            = 3;
  localparam int KIND_CYCLES          = 4;
  localparam int KIND_LATE            = 5;

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LOW    = 2;

  localparam bit [63:0] BEAT0_ZERO = 64'hFFE0_0000_0000_0000;
  localparam bit [63:0] BEAT1_ZERO = 64'h0000_FFFE_0000_0000;
  localparam bit [63:0] LATE_BIT   = 64'h0004_0000_0000_0000;
  localparam bit [63:0] CYCLES     = 64'hFFFF_0000_0000_0000;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        m_axis_tready = 1'b0;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [63:0] m_axis_tdata;
  wire  [15:0] scan_out;

  ibiza_gnn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ----------------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------------

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------------

  logic [79:0]  stream [IN_DEPTH];
  logic [143:0] expected [EXP_DEPTH];
  string        test_name;
  int           seed;
  int           expected_count;
  int           cycle_limit;

  function automatic bit [7:0]  op_of(int index);    return stream[index][79:72]; endfunction
  function automatic bit [7:0]  flags_of(int index); return stream[index][71:64]; endfunction
  function automatic bit [63:0] data_of(int index);  return stream[index][63:0];  endfunction

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  int errors = 0;
  int cycle = 0;
  bit finishing = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS && !finishing) finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Reset state
  // ----------------------------------------------------------------------------

  int  reset_fall = -1;
  int  reset_rise = -1;
  int  reset_count_due = 0;
  bit  reset_pending = 1'b0;
  bit  checking = 1'b0;

  // A decision whose beat 0 transferred before the internal reset asserted
  bit           closing = 1'b0;
  int           closing_index = 0;
  logic [143:0] closing_entry;

  function automatic bit in_reset_window(int at);
    return reset_fall >= 0 && at >= reset_fall &&
           at <= reset_rise + RESET_DELAY + MAP_CLEAR - 1 - CLEAR_MARGIN;
  endfunction

  // The ports are quiet from the cycle in which the internal reset asserts.
  function automatic bit quiet(int at);
    return reset_fall >= 0 && at >= reset_fall + RESET_DELAY &&
           at <= reset_rise + RESET_DELAY + MAP_CLEAR - 1 - CLEAR_MARGIN;
  endfunction

  // ----------------------------------------------------------------------------
  // Source state
  // ----------------------------------------------------------------------------

  typedef enum int {SRC_FETCH, SRC_GAP, SRC_BEAT, SRC_IDLE, SRC_SYNC,
                    SRC_WAIT, SRC_RESET, SRC_END, SRC_DONE} source_state_t;

  source_state_t source_state = SRC_FETCH;
  int  in_index = 0;
  int  gap_percent = 0;
  int  gap_max = 1;
  int  gap_left = 0;
  int  idle_left = 0;
  int  sync_target = 0;
  bit  wait_partial = 1'b0;
  int  end_left = 0;
  bit  [7:0] beat_flags = '0;

  // ----------------------------------------------------------------------------
  // Sink state
  // ----------------------------------------------------------------------------

  int  sink_mode = SINK_READY;
  int  sink_percent = 100;
  int  sink_hold = 0;

  // ----------------------------------------------------------------------------
  // Scoreboard state
  // ----------------------------------------------------------------------------

  int  expected_index = 0;
  int  release_queue [$];
  int  end_queue [$];
  int  header_queue [$];
  int  outstanding = 0;
  int  output_phase = 0;
  bit  presented = 1'b0;
  int  first_presented = 0;
  int  beat0_cycle = -10;
  int  last_done = -1000000;
  bit  last_tlast = 1'b0;
  int  last_tlast_cycle = -10;
  int  last_pixel_cycle = -10;
  int  last_header_cycle = -10;
  int  pixel_wait = 0;
  bit  previous_valid = 1'b0;
  bit  previous_transfer = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;
  int  last_progress = 0;

  int  steady_headers = 0;
  int  steady_first = 0;
  int  steady_last = 0;
  int  latency_seen = -1;
  int  late_count = 0;
  int  gather_free = -1;
  int  gather_conflict = -1;

  // ----------------------------------------------------------------------------
  // Admission timing state
  // ----------------------------------------------------------------------------

  // Events are numbered from the start of the run, and the timing chain starts
  // again at the first event after each reset. A ring of slots is enough,
  // because at most five events are open and the rule looks four back.
  localparam int EVENT_SLOTS = 16;

  int  event_present [EVENT_SLOTS];
  int  event_packet_end [EVENT_SLOTS];
  int  event_header [EVENT_SLOTS];
  int  event_last [EVENT_SLOTS];
  int  event_start [EVENT_SLOTS];
  int  event_result [EVENT_SLOTS];
  int  event_lists [EVENT_SLOTS];
  int  event_clear_end [EVENT_SLOTS];
  int  event_done [EVENT_SLOTS];
  int  events_first = 0;
  int  events_accepted = 0;
  int  events_ended = 0;
  int  events_timed = 0;
  int  present_index = -1;
  int  present_cycle = 0;
  int  admissions_checked = 0;
  int  admissions_by_copy = 0;

  // ----------------------------------------------------------------------------
  // Random helpers
  // ----------------------------------------------------------------------------

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [63:0] junk64();
    return {$urandom, $urandom};
  endfunction

  // ----------------------------------------------------------------------------
  // Reset driver
  // ----------------------------------------------------------------------------

  task automatic start_reset(input bit [63:0] data);
    reset_fall = cycle;
    reset_rise = cycle + int'(data[15:0]);
    reset_count_due = int'(data[63:32]);
    reset_pending = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic drive_reset();
    rst_n = !(reset_fall >= 0 && cycle >= reset_fall && cycle < reset_rise);
  endtask

  // Scoreboard state is dropped once the internal reset has acted. A
  // decision whose beat 0 has transferred is completed across the reset,
  // and one left presented by a wait before the reset is lost with it.
  task automatic reset_scoreboard();
    if (expected_index < expected_count && output_phase == 1) begin
      closing = 1'b1;
      closing_index = expected_index;
      closing_entry = expected[expected_index];
      expected_index++;
    end else if (expected_index < expected_count && presented &&
                 expected[expected_index][128 + KIND_HELD]) begin
      expected_index++;
    end
    if (checking && expected_index != reset_count_due)
      fail($sformatf("%0d decisions had arrived at the reset, %0d expected",
                     expected_index, reset_count_due));
    expected_index = reset_count_due;
    release_queue.delete();
    end_queue.delete();
    header_queue.delete();
    outstanding = 0;
    output_phase = 0;
    presented = 1'b0;
    last_done = -1000000;
    last_tlast = 1'b0;
    previous_valid = 1'b0;
    pixel_wait = 0;
    events_first = events_accepted;
    events_ended = events_accepted;
    events_timed = events_accepted;
    present_index = -1;
    checking = 1'b1;
    reset_pending = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Source driver
  // ----------------------------------------------------------------------------

  task automatic present_nothing();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = junk64();
    s_axis_tlast = $urandom_range(1);
    s_axis_tuser = $urandom_range(1);
  endtask

  task automatic present_beat();
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data_of(in_index);
    s_axis_tlast = flags_of(in_index)[FLAG_TLAST];
    s_axis_tuser = flags_of(in_index)[FLAG_TUSER];
    beat_flags = flags_of(in_index);
  endtask

  task automatic drive_source();
    bit [63:0] data;
    int steps = 0;
    bit busy = 1'b0;

    while (!busy && steps < 16) begin
      steps++;
      data = in_index < IN_DEPTH ? data_of(in_index) : 64'h0;
      case (source_state)
        SRC_FETCH: begin
          if (in_index >= IN_DEPTH || stream[in_index] === '1) begin
            fail("input stream ends without an END entry");
            source_state = SRC_DONE;
          end else begin
            case (op_of(in_index))
              OP_BEAT: begin
                gap_left = 0;
                if (!flags_of(in_index)[FLAG_NO_GAP] && chance(gap_percent))
                  gap_left = $urandom_range(gap_max, 1);
                source_state = gap_left > 0 ? SRC_GAP : SRC_BEAT;
              end
              OP_RESET: begin
                start_reset(data);
                in_index++;
                if (!data[16]) source_state = SRC_RESET;
              end
              OP_SYNC: begin
                sync_target = int'(data[31:0]);
                source_state = SRC_SYNC;
              end
              OP_IDLE: begin
                idle_left = int'(data[31:0]);
                source_state = SRC_IDLE;
              end
              OP_SOURCE: begin
                gap_percent = int'(data[7:0]);
                gap_max = data[15:8] > 0 ? int'(data[15:8]) : 1;
                in_index++;
              end
              OP_SINK: begin
                sink_mode = int'(data[7:0]);
                sink_percent = int'(data[15:8]);
                sink_hold = int'(data[47:16]);
                in_index++;
              end
              OP_WAIT_OUTPUT: begin
                wait_partial = data[0];
                source_state = SRC_WAIT;
              end
              OP_END: begin
                source_state = SRC_END;
                end_left = DRAIN_CYCLES;
              end
              default: begin
                fail($sformatf("unknown stream entry %h at index %0d", stream[in_index], in_index));
                in_index++;
              end
            endcase
          end
        end

        SRC_GAP: begin
          if (gap_left > 0) begin
            gap_left--;
            busy = 1'b1;
          end else begin
            source_state = SRC_BEAT;
          end
        end

        SRC_BEAT: begin
          present_beat();
          busy = 1'b1;
        end

        SRC_IDLE: begin
          if (idle_left > 0) begin
            idle_left--;
            busy = 1'b1;
          end else begin
            in_index++;
            source_state = SRC_FETCH;
          end
        end

        SRC_SYNC: begin
          if (expected_index >= sync_target && output_phase == 0 && !reset_pending) begin
            in_index++;
            source_state = SRC_FETCH;
          end else begin
            busy = 1'b1;
          end
        end

        SRC_WAIT: begin
          if (wait_partial ? (output_phase == 1 && m_axis_tvalid === 1'b1)
                           : (m_axis_tvalid === 1'b1 && checking)) begin
            in_index++;
            source_state = SRC_FETCH;
          end
          busy = 1'b1;
        end

        SRC_RESET: begin
          if (cycle >= reset_rise + RESET_DELAY) begin
            source_state = SRC_FETCH;
          end else begin
            busy = 1'b1;
          end
        end

        SRC_END, SRC_DONE: busy = 1'b1;

        default: busy = 1'b1;
      endcase
    end

    if (source_state != SRC_BEAT) present_nothing();
  endtask

  // ----------------------------------------------------------------------------
  // Sink driver
  // ----------------------------------------------------------------------------

  task automatic drive_sink();
    bit ready;
    if (sink_hold > 0) begin
      sink_hold--;
      ready = 1'b0;
    end else begin
      case (sink_mode)
        SINK_READY:  ready = 1'b1;
        SINK_RANDOM: ready = chance(sink_percent);
        default:     ready = 1'b0;
      endcase
    end
    if (source_state == SRC_WAIT)
      ready = wait_partial && output_phase == 0;
    m_axis_tready = ready;
  endtask

  // ----------------------------------------------------------------------------
  // Input monitor
  // ----------------------------------------------------------------------------

  task automatic check_input();
    bit transfer;

    if ($isunknown(s_axis_tready)) begin
      fail("s_axis_tready is unknown");
      return;
    end
    transfer = s_axis_tvalid && s_axis_tready;

    if (s_axis_tvalid && beat_flags[FLAG_EVENT_HEADER] && source_state == SRC_BEAT &&
        present_index != in_index) begin
      present_index = in_index;
      present_cycle = cycle;
    end

    if (last_tlast && last_tlast_cycle == cycle - 1 && s_axis_tready)
      fail("s_axis_tready high in the cycle after an accepted tlast");

    if (s_axis_tvalid && beat_flags[FLAG_PIXEL] && source_state == SRC_BEAT && !transfer &&
        !in_reset_window(cycle)) begin
      pixel_wait++;
      if (pixel_wait == 2)
        fail("a pixel beat of an admitted event was held for two cycles");
    end else begin
      pixel_wait = 0;
    end

    if (!transfer) return;
    last_progress = cycle;

    if (beat_flags[FLAG_EVENT_HEADER]) accept_header();

    if (beat_flags[FLAG_TLAST]) begin
      last_tlast = 1'b1;
      last_tlast_cycle = cycle;
    end

    if (beat_flags[FLAG_PIXEL]) begin
      if (last_pixel_cycle == cycle - 1)
        fail("pixel beats accepted in two consecutive cycles");
      last_pixel_cycle = cycle;
    end

    // The sample compare in the configuration loader is registered, so it
    // relies on this spacing, together with tready low after every tlast.
    if (beat_flags[FLAG_EVENT_HEADER]) begin
      if (last_header_cycle == cycle - 1)
        fail("headers accepted in two consecutive cycles");
      last_header_cycle = cycle;
      header_queue.push_back(cycle);
      outstanding++;
      if (outstanding > QUEUE_DEPTH)
        fail($sformatf("header accepted with %0d decisions waiting", outstanding - 1));
      if (beat_flags[FLAG_STEADY]) begin
        if (steady_headers == 0) steady_first = cycle;
        steady_last = cycle;
        steady_headers++;
      end
    end

    if (beat_flags[FLAG_EVENT_END]) begin
      release_queue.push_back(cycle + LATENCY);
      end_queue.push_back(cycle);
      event_last[events_ended % EVENT_SLOTS] = cycle;
      events_ended++;
    end

    in_index++;
    source_state = SRC_FETCH;
  endtask

  // ----------------------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------------------

  task automatic check_beat0(input logic [143:0] entry);
    logic [63:0] want;
    int release_cycle;
    bit late;

    if (release_queue.size() == 0) begin
      fail($sformatf("decision %h presented with no event waiting for one", m_axis_tdata));
      return;
    end
    release_cycle = release_queue[0];

    if (!presented) begin
      presented = 1'b1;
      first_presented = cycle;
      if (first_presented < release_cycle)
        fail($sformatf("decision %0d presented at cycle %0d before its release cycle %0d",
                       expected_index, first_presented, release_cycle));
      else if (last_done < release_cycle && first_presented != release_cycle)
        fail($sformatf("decision %0d presented at cycle %0d, output free at release cycle %0d (previous decision done at %0d)",
                       expected_index, first_presented, release_cycle, last_done));
    end
    late = first_presented > release_cycle;

    want = entry[63:0] | (late ? LATE_BIT : 64'h0);
    if (m_axis_tlast !== 1'b0)
      fail($sformatf("decision %0d beat 0 with m_axis_tlast %b", expected_index, m_axis_tlast));
    if (m_axis_tdata !== want)
      fail($sformatf("decision %0d beat 0 is %h, expected %h (late %0d)",
                     expected_index, m_axis_tdata, want, late));
  endtask

  // Bits 63:48 of the expected beat 1 hold the compute cycles of an event
  // that the case marks with KIND_CYCLES, and are 0 otherwise.
  task automatic check_beat1(input logic [143:0] entry);
    logic [63:0] want;
    want = entry[127:64] & ~CYCLES;
    if (m_axis_tlast !== 1'b1)
      fail($sformatf("decision %0d beat 1 with m_axis_tlast %b", expected_index, m_axis_tlast));
    if ((m_axis_tdata & ~CYCLES) !== want)
      fail($sformatf("decision %0d beat 1 is %h, expected %h in bits 47:0",
                     expected_index, m_axis_tdata, want));
    if (entry[128 + KIND_CYCLES] && m_axis_tdata[63:48] !== entry[127:112])
      fail($sformatf("decision %0d took %0d compute cycles, expected %0d",
                     expected_index, m_axis_tdata[63:48], entry[127:112]));
  endtask

  // A configured event takes at least its groups' conflict-free phases in
  // every layer and the readout columns, and no event takes more than CMAX.
  task automatic check_cycles(input logic [143:0] entry, input int cycles);
    int nodes;
    int least;
    nodes = int'(entry[143:136]);
    least = entry[51] ? 0 : GROUP_CYCLES * ((nodes + LANES - 1) / LANES) + READOUT_COLUMNS;
    if (cycles < least || cycles > CMAX)
      fail($sformatf("decision %0d took %0d compute cycles for %0d nodes, expected %0d to %0d",
                     expected_index, cycles, nodes, least, CMAX));
  endtask

  // A header is accepted only while the compute is idle or the event in
  // compute has run ADMIT_AFTER cycles, and not while an accepted event waits
  // to start. An event that computes fewer cycles, which cannot start before
  // its last beat, therefore holds the next header until after its last beat
  // plus its compute cycles.
  task automatic check_admission(input int cycles);
    if (header_queue.size() < 2 || cycles >= ADMIT_AFTER) return;
    if (header_queue[1] <= end_queue[0] + cycles)
      fail($sformatf("header accepted at cycle %0d while decision %0d computed: its event ended at cycle %0d and took %0d compute cycles",
                     header_queue[1], expected_index, end_queue[0], cycles));
  endtask

  // ----------------------------------------------------------------------------
  // Admission timing
  // ----------------------------------------------------------------------------

  function automatic int later(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // The header is recorded before the tlast of this cycle, so that
  // last_tlast_cycle still ends the packet ahead of it.
  task automatic accept_header();
    int slot;
    slot = events_accepted % EVENT_SLOTS;
    event_present[slot] = present_index == in_index ? present_cycle : cycle;
    event_packet_end[slot] = last_tlast_cycle;
    event_header[slot] = cycle;
    events_accepted++;
  endtask

  // A header is accepted in the cycle after the first cycle in which it is
  // waiting and every admission condition holds: the previous event's lists
  // are built, the compute admits, the clear of its copy has ended and a
  // queue entry is free. Copies alternate, so its copy is that of the event
  // two back. A condition with no event behind it since the reset is -1.
  task automatic check_admission_time(input int index);
    int slot;
    int previous;
    int waiting;
    int front;
    int compute;
    int copy;
    int queue;
    int expected_cycle;

    slot = index % EVENT_SLOTS;
    previous = (index - 1) % EVENT_SLOTS;
    waiting = later(event_present[slot] + 1, event_packet_end[slot] + PACKET_GAP);
    front = -1;
    compute = -1;
    copy = -1;
    queue = -1;
    if (index - 1 >= events_first) begin
      front = event_lists[previous];
      compute = event_result[previous] + 1;
      if (event_start[previous] + ADMIT_AFTER < compute)
        compute = event_start[previous] + ADMIT_AFTER;
    end
    if (index - 2 >= events_first) copy = event_clear_end[(index - 2) % EVENT_SLOTS] + 1;
    if (index - 4 >= events_first) queue = event_done[(index - 4) % EVENT_SLOTS] + QUEUE_FREE;
    expected_cycle = later(later(waiting, front), later(later(compute, copy), queue)) + 1;

    admissions_checked++;
    if (copy > later(later(waiting, front), later(compute, queue))) admissions_by_copy++;
    if (event_header[slot] != expected_cycle)
      fail($sformatf("header %0d after reset accepted at cycle %0d, expected %0d (waiting %0d, lists %0d, compute %0d, copy %0d, queue %0d)",
                     index - events_first, event_header[slot], expected_cycle, waiting, front,
                     compute, copy, queue));
  endtask

  // Each header is checked when its own decision arrives, because the times
  // of the events ahead of it need their compute cycles. A header whose
  // decision is lost at a reset goes unchecked. The core takes an event
  // TAKE_DELAY cycles after its last beat, or in the cycle after the result
  // ahead of it, and the map clear of its copy follows its result and its
  // lists, one clear at a time.
  task automatic time_event(input logic [143:0] entry, input int cycles);
    int slot;
    int previous;
    int nodes;
    int take;
    int clear_start;

    check_admission_time(events_timed);

    slot = events_timed % EVENT_SLOTS;
    previous = (events_timed - 1) % EVENT_SLOTS;
    nodes = int'(entry[143:136]);
    take = event_last[slot] + TAKE_DELAY;
    if (events_timed > events_first) take = later(take, event_result[previous] + 1);
    event_start[slot] = take + (entry[51] ? 0 : nodes == 0 ? START_EMPTY : START_NODES);
    event_result[slot] = event_start[slot] + cycles;
    event_lists[slot] = event_last[slot] + (nodes == 0 ? LISTS_EMPTY : LISTS_STEP * nodes + LISTS_BASE);

    clear_start = later(event_result[slot] + 1, event_lists[slot]);
    if (events_timed > events_first) clear_start = later(clear_start, event_clear_end[previous] + 1);
    event_clear_end[slot] = clear_start + (nodes == 0 ? CLEAR_EMPTY : nodes + CLEAR_EXTRA);
    event_done[slot] = cycle;
    events_timed++;
  endtask

  task automatic finish_decision(input logic [143:0] entry);
    int latency;
    check_admission(int'(m_axis_tdata[63:48]));
    time_event(entry, int'(m_axis_tdata[63:48]));
    latency = first_presented - end_queue[0];
    if (first_presented > release_queue[0]) begin
      late_count++;
    end else begin
      if (entry[128 + KIND_LATE])
        fail($sformatf("decision %0d presented at its release cycle %0d, the case expects it late",
                       expected_index, release_queue[0]));
      if (latency_seen >= 0 && latency != latency_seen)
        fail($sformatf("latency %0d cycles, earlier decisions took %0d", latency, latency_seen));
      latency_seen = latency;
    end
    check_cycles(entry, int'(m_axis_tdata[63:48]));
    if (entry[128 + KIND_GATHER_FREE])     gather_free = int'(m_axis_tdata[63:48]);
    if (entry[128 + KIND_GATHER_CONFLICT]) gather_conflict = int'(m_axis_tdata[63:48]);

    release_queue.pop_front();
    end_queue.pop_front();
    if (header_queue.size() > 0) header_queue.pop_front();
    outstanding--;
    expected_index++;
    output_phase = 0;
    presented = 1'b0;
    last_done = cycle;
  endtask

  task automatic check_output();
    bit transfer;
    logic [143:0] entry;

    if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
      fail($sformatf("unknown m_axis_tvalid %b or m_axis_tlast %b", m_axis_tvalid, m_axis_tlast));
      return;
    end
    transfer = m_axis_tvalid && m_axis_tready;

    if (previous_valid && !previous_transfer && !in_reset_window(cycle) &&
        (!m_axis_tvalid || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
      fail($sformatf("decision beat changed before it transferred: %h/%b became %b %h/%b",
                     previous_data, previous_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    previous_valid = m_axis_tvalid;
    previous_transfer = transfer;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;

    if (output_phase == 1 && beat0_cycle == cycle - 1 && !m_axis_tvalid)
      fail($sformatf("decision %0d beat 1 not presented in the cycle after beat 0",
                     expected_index));

    if (!m_axis_tvalid) return;

    if (expected_index >= expected_count) begin
      fail($sformatf("decision beat %h/%b with no decision expected", m_axis_tdata, m_axis_tlast));
      if (transfer) last_progress = cycle;
      return;
    end
    entry = expected[expected_index];

    if (output_phase == 0) begin
      check_beat0(entry);
      if (transfer && entry[128 + KIND_HELD])
        fail($sformatf("decision %0d transferred while the sink was held", expected_index));
      if (transfer) begin
        output_phase = 1;
        beat0_cycle = cycle;
        last_progress = cycle;
      end
    end else begin
      check_beat1(entry);
      if (transfer) begin
        last_progress = cycle;
        finish_decision(entry);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Reset window
  // ----------------------------------------------------------------------------

  task automatic check_quiet(input bit beat1_owed);
    if (s_axis_tready !== 1'b0 ||
        (!beat1_owed && (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 64'h0)))
      fail($sformatf("port active in reset or map clear: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdata %h",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata));
  endtask

  // The beat 1 owed at a reset stays presented until it transfers, and the
  // output is quiet after it.
  task automatic check_closing();
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("decision %0d lost its beat 1 at the reset after its beat 0 transferred",
                     closing_index));
      closing = 1'b0;
      return;
    end
    if (m_axis_tlast !== 1'b1 || (m_axis_tdata & ~CYCLES) !== (closing_entry[127:64] & ~CYCLES))
      fail($sformatf("decision %0d beat 1 across the reset is %h/%b, expected %h in bits 47:0",
                     closing_index, m_axis_tdata, m_axis_tlast, closing_entry[127:64]));
    if (m_axis_tready === 1'b1) begin
      closing = 1'b0;
      last_progress = cycle;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Result queue order
  // ----------------------------------------------------------------------------

  // An entry's trigger takes its overflow flag when the result is written, so
  // the tail must reach every entry before the result. The check reads the
  // queue inside the design, which the sign-off bench rules forbid and the
  // flat netlist does not keep, so it is built only with CHECK_QUEUE_ORDER.
`ifdef CHECK_QUEUE_ORDER
  bit [3:0] tail_written = '0;
  int       results_ordered = 0;

  always @(negedge clk) begin
    if (dut.u_queue.reset !== 1'b0) begin
      tail_written = '0;
    end else begin
      if (dut.u_queue.result_valid === 1'b1) begin
        if (!tail_written[dut.u_queue.result_pointer])
          fail($sformatf("result written into queue entry %0d before its tail",
                         dut.u_queue.result_pointer));
        tail_written[dut.u_queue.result_pointer] = 1'b0;
        results_ordered++;
      end
      if (dut.u_queue.tail_valid === 1'b1) begin
        if (tail_written[dut.u_queue.tail_pointer])
          fail($sformatf("second tail written into queue entry %0d before its result",
                         dut.u_queue.tail_pointer));
        tail_written[dut.u_queue.tail_pointer] = 1'b1;
      end
    end
  end
`endif

  // ----------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------

  task automatic finish_run();
    finishing = 1'b1;
    if (errors < MAX_ERRORS) begin
      if (expected_index != expected_count)
        fail($sformatf("%0d of %0d decisions arrived", expected_index, expected_count));
      if (closing)
        fail($sformatf("decision %0d never completed its beat 1 after the reset", closing_index));
      if (release_queue.size() != 0)
        fail($sformatf("%0d events ended without a decision", release_queue.size()));
      report_figures();
    end
    $display("decisions %0d, late %0d, cycles %0d", expected_index, late_count, cycle);
    $display("admission times %0d, last held by a map clear %0d", admissions_checked,
             admissions_by_copy);
`ifdef CHECK_QUEUE_ORDER
    $display("queue order: %0d results written after their tails", results_ordered);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "testbench failed");
    end
  endtask

  task automatic report_figures();
    int mean;
    int stall;
    int gather;

    if (steady_headers >= 2) begin
      mean = (steady_last - steady_first + (steady_headers - 1) / 2) / (steady_headers - 1);
      $display("FIGURE event_cycles %0d", mean);
      if (mean > RATE_REQUIRED)
        fail($sformatf("%0d cycles an event, required at most %0d", mean, RATE_REQUIRED));
    end

    if (test_name == "workload") begin
      if (late_count != 0)
        fail($sformatf("%0d decisions held in the workload", late_count));
      if (latency_seen != LATENCY)
        fail($sformatf("latency %0d cycles, specified %0d", latency_seen, LATENCY));
      $display("FIGURE latency_cycles %0d", latency_seen);
      $display("FIGURE lanes %0d", LANES);
    end

    if (gather_free >= 0 || gather_conflict >= 0) begin
      if (gather_free < 0 || gather_conflict < 0) begin
        fail("one of the gather twins returned no decision");
      end else if ((gather_conflict - gather_free) % LAYERS != 0 ||
                   gather_conflict <= gather_free) begin
        fail($sformatf("gather twins took %0d and %0d cycles, not a stall in each of %0d layers",
                       gather_free, gather_conflict, LAYERS));
      end else begin
        stall = (gather_conflict - gather_free) / LAYERS;
        gather = stall + MESSAGE_FIRST - GATHER_START - GATHER_REQUESTS + 2;
        $display("gather twins: %0d and %0d compute cycles, stall %0d a layer",
                 gather_free, gather_conflict, stall);
        $display("FIGURE gather_cycles %0d", gather);
        if (gather > GATHER_LIMIT)
          fail($sformatf("gather latency %0d edges, at most %0d", gather, GATHER_LIMIT));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Second case of a run
  // ----------------------------------------------------------------------------

  // A run can go on with a second case (+then=NAME), so that new cases fit in
  // the sign-off limit on runs. The END of the first case becomes a sync on
  // all its decisions, and the second case's decision counts and cycle limit
  // are moved up by those of the first.
  logic [79:0]  then_stream [IN_DEPTH];
  logic [143:0] then_expected [EXP_DEPTH];

  task automatic append_case(input string name);
    string     then_in;
    string     then_exp;
    int        end_index;
    int        first_count;
    int        first_limit;
    int        index;
    int        count;
    bit [7:0]  op;
    bit [63:0] data;

    then_in = {"tests/cases/", name, ".in.hex"};
    then_exp = {"tests/cases/", name, ".exp.hex"};
    foreach (then_stream[i]) then_stream[i] = '1;
    foreach (then_expected[i]) then_expected[i] = '1;
    $readmemh(then_in, then_stream);
    $readmemh(then_exp, then_expected);

    end_index = -1;
    for (int i = 0; i < IN_DEPTH && end_index < 0; i++)
      if (stream[i][79:72] == OP_END) end_index = i;
    if (end_index < 0 || then_stream[0] === '1) begin
      $display("BENCH FAIL: no readable case %s after the first", then_in);
      $fatal(1, "no case");
    end
    first_limit = int'(stream[end_index][63:32]);
    first_count = int'(stream[end_index][31:0]);
    stream[end_index] = {OP_SYNC, 8'h00, 32'd0, 32'(first_count)};

    index = end_index + 1;
    for (int i = 0; i < IN_DEPTH && then_stream[i] !== '1; i++) begin
      if (index >= IN_DEPTH) begin
        $display("BENCH FAIL: cases %s and %s exceed %0d stream entries", test_name, name, IN_DEPTH);
        $fatal(1, "no room");
      end
      op = then_stream[i][79:72];
      data = then_stream[i][63:0];
      case (op)
        OP_SYNC:  data[31:0] = data[31:0] + 32'(first_count);
        OP_RESET: data[63:32] = data[63:32] + 32'(first_count);
        OP_END: begin
          data[31:0] = data[31:0] + 32'(first_count);
          data[63:32] = data[63:32] + 32'(first_limit);
        end
        default: ;
      endcase
      stream[index] = {op, then_stream[i][71:64], data};
      index++;
    end

    count = 0;
    for (int i = 0; i < EXP_DEPTH && then_expected[i] !== '1; i++) begin
      if (first_count + i < EXP_DEPTH) expected[first_count + i] = then_expected[i];
      count++;
    end
    $display("case files %s, %s follow, %0d decisions", then_in, then_exp, count);
  endtask

  // ----------------------------------------------------------------------------
  // Cycle loop
  // ----------------------------------------------------------------------------

  initial begin
    string in_file;
    string expected_file;
    string then_name;
    bit    beat1_owed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      test_name = $sformatf("%s_%0d", test_name, seed);
    end
    if (!$value$plusargs("stream=%s", in_file))
      in_file = {"tests/cases/", test_name, ".in.hex"};
    if (!$value$plusargs("expected=%s", expected_file))
      expected_file = {"tests/cases/", test_name, ".exp.hex"};

    // Unread entries keep an all-ones word, which no case writes.
    foreach (stream[i]) stream[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    $readmemh(in_file, stream);
    $readmemh(expected_file, expected);
    $display("case files %s, %s", in_file, expected_file);
    if ($value$plusargs("then=%s", then_name)) append_case(then_name);

    cycle_limit = 0;
    for (int i = 0; i < IN_DEPTH && cycle_limit == 0; i++)
      if (stream[i][79:72] == OP_END) begin
        cycle_limit = int'(stream[i][63:32]);
        expected_count = int'(stream[i][31:0]);
      end
    if (cycle_limit == 0) begin
      $display("BENCH FAIL: no readable case %s", in_file);
      $fatal(1, "no case");
    end
    for (int i = 0; i <= expected_count && i < EXP_DEPTH; i++)
      if ((expected[i] === '1) != (i == expected_count))
        fail($sformatf("%s does not hold the %0d decisions of the stream", expected_file,
                       expected_count));
    $display("test %s: %0d decisions expected, period %0.3f ns", test_name, expected_count,
             period_ns);

    forever begin
      @(negedge clk);
      drive_reset();
      drive_source();
      drive_sink();

      if (reset_pending && cycle == reset_fall + RESET_DELAY) reset_scoreboard();
      beat1_owed = closing;
      if (closing) check_closing();
      if (quiet(cycle)) begin
        check_quiet(beat1_owed);
      end else if (checking) begin
        if (!beat1_owed) check_output();
        check_input();
      end

      if (source_state == SRC_END) begin
        if (expected_index == expected_count && output_phase == 0) begin
          end_left--;
          if (end_left == 0) finish_run();
        end
      end
      if (checking && cycle - last_progress > STALL_LIMIT && source_state != SRC_IDLE)
        fail($sformatf("no transfer for %0d cycles (stream entry %0d, state %s)",
                       STALL_LIMIT, in_index, source_state.name()));
      if (cycle > cycle_limit) begin
        fail($sformatf("cycle limit %0d reached at stream entry %0d", cycle_limit, in_index));
        finish_run();
      end
      cycle++;
    end
  end

endmodule
