// Holds a register port request through a clk_cfg reset at every cut point of its transfer.
`timescale 1ns / 1ps

module reg_reset_tb;

  localparam real CFG_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 2.0;       // ns after the clk_cfg edge
  localparam int START_RESET_CYCLES = 16;
  localparam int ACCESS_LIMIT = 200;       // clk_cfg cycles for one access
  localparam int HOLD_AFTER = 24;          // clk_cfg cycles reg_req stays up after rst_cfg_n rises
  localparam int FRAME_DELAY = 20;         // clk_core cycles from rst_cfg_n falling to frame_sync
  localparam int FIRST_CUT = -3;           // clk_cfg edges from the request to the earliest cut
  localparam int CUTS_AFTER_ACK = 3;
  localparam int FONT_LEAD = 5;            // clk_cfg edges from frame_sync rising to a font request
  localparam int SETTLE_CYCLES = 40;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_MARKER = 12'h023;       // COEF_X[3]
  localparam logic [11:0] ADDR_FONT = 12'h400;
  localparam logic [11:0] ADDR_FILL = 12'h800;

  localparam logic [31:0] CORE_RESET = 32'h0000_0100;
  localparam logic [31:0] LIST_ERROR = 32'h0000_0400;
  localparam logic [31:0] WRITE_REFUSED = 32'h0000_0800;

  // LISTS AND FONT
  localparam logic [31:0] OP_CHAR_HIGH = 32'h5000_0000;
  localparam logic [31:0] OP_ILLEGAL_HIGH = 32'h7000_0000;
  localparam int FONT_CHARACTER = 1;
  localparam int FONT_STROKES = 24;
  localparam int FONT_FIRST_STROKE = 200;
  localparam int FONT_CHARACTERS_IN_LIST = 4;
  localparam logic [11:0] FONT_TARGET = ADDR_FONT + 12'd300;
  localparam logic [11:0] FILL_TARGET = ADDR_FILL + 12'h00a;         // entry 5, low word
  localparam logic [11:0] FILL_WRITE_TARGET = ADDR_FILL + 12'h00c;   // entry 6, low word

  typedef enum int {
    COMMIT,
    STATUS_CLEAR,
    FILL_REFUSED,
    FILL_WRITE,
    FONT_WRITE,
    FONT_READ
  } kind_t;

  typedef enum int {
    HOLD,       // reg_req held through the reset, reg_ack before it unseen
    DROP,       // reg_req dropped after a reg_ack seen before rst_cfg_n falls
    FIRST       // reg_req dropped by the end of the reset, a new request in the first cycle after it
  } scenario_t;

  typedef enum int {
    NOT_TAKEN,
    TAKEN,
    STARTED,
    PERFORMED,
    ACKNOWLEDGED
  } phase_t;

  // Outcome read at the ports, against the frame start during the reset
  typedef enum int {
    NONE,
    BEFORE,       // once, before the frame start
    AFTER_ONLY,   // once, after it
    BOTH,         // twice
    LATE,         // after it, once or twice
    SOME,         // at least once
    UNCHECKED,
    UNKNOWN
  } outcome_t;

  // CLOCKS
  // Both clocks restart at each run with a set phase offset, so that a run
  // without a reset measures the edges that the cut runs then sweep.
  real core_period = 8.70;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  int clock_generation = 0;

  task automatic cfg_clock(int generation);
    forever begin
      #(CFG_PERIOD / 2.0);
      if (generation != clock_generation)
        return;
      clk_cfg = !clk_cfg;
    end
  endtask

  task automatic core_clock(int generation, real offset);
    #(offset);
    forever begin
      if (generation != clock_generation)
        return;
      clk_core = !clk_core;
      #(core_period / 2.0);
    end
  endtask

  // clk_cfg rises half a period after the restart, clk_core offset later.
  task automatic restart_clocks(real offset);
    clock_generation++;
    #(CFG_PERIOD);
    clk_cfg = 1'b0;
    clk_core = 1'b0;
    #(CFG_PERIOD);
    fork
      cfg_clock(clock_generation);
      core_clock(clock_generation, CFG_PERIOD / 2.0 + offset);
    join_none
  endtask

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        frame_sync = 1'b0;
  logic [15:0] dac_x;
  logic [15:0] dac_y;
  logic [11:0] dac_intensity;
  logic        dac_valid;
  logic [7:0]  scan_out;

  stroke_gen dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .frame_sync    (frame_sync),
    .dac_x         (dac_x),
    .dac_y         (dac_y),
    .dac_intensity (dac_intensity),
    .dac_valid     (dac_valid),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // BRIDGE EVENTS
  // Only the phase of a cut is read inside the design; every outcome is
  // read at the ports. The bridge raises its acknowledge level at once when
  // it sees rst_cfg during an access, which can be before the port's own
  // reset edge, so an access counts as performed at its access_done edge.
  bit watching = 1'b0;
  realtime start_times [$];        // the bridge presents an access
  realtime performed_times [$];    // the access completes

  always @(posedge dut.access_valid)
    if (watching)
      start_times.push_back($realtime);

  always @(posedge clk_core)
    if (watching && dut.access_done === 1'b1)
      performed_times.push_back($realtime);

  // RESULTS
  string release_name = "";
  int errors = 0;
  int runs = 0;
  int run_number = 0;
  int phase_runs [phase_t];
  int phase_once [phase_t];
  int kind_runs [kind_t];
  int kind_phase_runs [kind_t][phase_t];
  int font_waits = 0;
  int first_requests = 0;
  int later_requests = 0;
  int take_edges [int];
  bit applies = 1'b1;

  function automatic string kind_name(kind_t kind);
    case (kind)
      COMMIT: return "commit";
      STATUS_CLEAR: return "STATUS clear";
      FILL_REFUSED: return "refused fill bank write";
      FILL_WRITE: return "fill bank write";
      FONT_WRITE: return "font write";
      default: return "font read";
    endcase
  endfunction

  function automatic string scenario_name(scenario_t scenario);
    case (scenario)
      HOLD: return "held";
      DROP: return "dropped at reg_ack";
      default: return "first-cycle request";
    endcase
  endfunction

  function automatic string phase_name(phase_t phase);
    case (phase)
      NOT_TAKEN: return "request not yet taken";
      TAKEN: return "request taken, level not yet seen by the bridge";
      STARTED: return "access started, not finished";
      PERFORMED: return "access performed, acknowledge not yet seen by the port";
      default: return "acknowledge seen, reg_ack given";
    endcase
  endfunction

  function automatic string phase_label(phase_t phase);
    case (phase)
      NOT_TAKEN: return "not taken";
      TAKEN: return "taken";
      STARTED: return "started";
      PERFORMED: return "performed";
      default: return "acknowledged";
    endcase
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      NONE: return "not performed";
      BEFORE: return "performed once before the frame start";
      AFTER_ONLY: return "performed once after the frame start";
      BOTH: return "performed twice";
      LATE: return "performed after the frame start";
      SOME: return "performed";
      UNCHECKED: return "not read";
      default: return "unknown";
    endcase
  endfunction

  function automatic void fail(string reason, string what);
    errors++;
    $display("REG RESET FAIL: %s: %s", reason, what);
  endfunction

  // HOST
  // One request at a time: raised after a clk_cfg edge, dropped in the
  // cycle after reg_ack.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = 'x;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    while (!acked && waited < ACCESS_LIMIT) begin
      @(posedge clk_cfg);
      waited++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  bit setup_ok;
  string setup_what;

  task automatic setup_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    access(1'b1, address, data, unused, acked);
    if (!acked && setup_ok) begin
      setup_ok = 1'b0;
      fail("setup", $sformatf("%s: no reg_ack for the write of 0x%03h", setup_what, address));
    end
  endtask

  task automatic setup_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit acked;
    access(1'b0, address, '0, data, acked);
    if ((!acked || data !== expected) && setup_ok) begin
      setup_ok = 1'b0;
      fail("setup", $sformatf("%s: read of 0x%03h gave %s0x%08h, expected 0x%08h", setup_what, address,
                              acked ? "" : "no reg_ack, ", data, expected));
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data, output bit acked);
    access(1'b0, address, '0, data, acked);
  endtask

  task automatic frame_pulse();
    frame_sync = 1'b1;
    #(4.0 * core_period);
    frame_sync = 1'b0;
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk_cfg);
  endtask

  // RUN START
  // Both resets at their minimum length from stopped clocks, then the
  // core_reset flag cleared and the marker register written.
  logic [31:0] marker;

  task automatic start_run(real offset);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    reg_req = 1'b0;
    frame_sync = 1'b0;
    restart_clocks(offset);
    repeat (START_RESET_CYCLES)
      @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    run_number++;
    marker = {8'h00, 24'h3c5a00 ^ 24'(run_number * 40503)};
    setup_read(ADDR_STATUS, CORE_RESET);
    setup_write(ADDR_STATUS, CORE_RESET);
    setup_write(ADDR_MARKER, marker);
    setup_read(ADDR_STATUS, 32'h0);
  endtask

  // REGISTER MAP
  // The test needs STATUS, a read-write staging register, the fill bank and
  // the font where 2.0 has them. A word that reads back otherwise makes the
  // test not apply, while a missing reg_ack fails it.
  task automatic check_map();
    logic [31:0] data;
    bit acked;
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    addresses = '{ADDR_STATUS, ADDR_MARKER, FILL_WRITE_TARGET, FONT_TARGET};
    values = '{32'h0, 32'h00a5_5a3c, 32'h1234_5678, 32'h8765_4321};
    for (int i = 1; i < 4; i++) begin
      access(1'b1, addresses[i], values[i], data, acked);
      if (!acked)
        fail("setup", $sformatf("register map: no reg_ack for the write of 0x%03h", addresses[i]));
    end
    for (int i = 0; i < 4; i++) begin
      read_word(addresses[i], data, acked);
      if (!acked) begin
        fail("setup", $sformatf("register map: no reg_ack for the read of 0x%03h", addresses[i]));
      end else if (data !== values[i]) begin
        applies = 1'b0;
        $display("REG RESET NOT APPLICABLE: 0x%03h reads 0x%08h after a write of 0x%08h", addresses[i], data,
                 values[i]);
      end
    end
  endtask

  // The font holds one character of null strokes, so that the transform
  // reads F0 in every cycle of the character but its directory wait.
  task automatic load_font();
    setup_write(ADDR_FONT + 12'(FONT_CHARACTER), 32'((FONT_STROKES << 10) | FONT_FIRST_STROKE));
    for (int stroke = 0; stroke < FONT_STROKES; stroke++)
      setup_write(ADDR_FONT + 12'(FONT_FIRST_STROKE + stroke), 32'h0);
  endtask

  task automatic fill_entry(int entry, logic [31:0] high, logic [31:0] low);
    setup_write(ADDR_FILL + 12'(2 * entry), low);
    setup_write(ADDR_FILL + 12'(2 * entry + 1), high);
  endtask

  // KIND SETUP
  // Leaves the cut transfer's fields and the value that the outcome read
  // compares with.
  bit cut_write;
  logic [11:0] cut_address;
  logic [31:0] cut_wdata;
  logic [31:0] cut_old;

  task automatic setup_kind(kind_t kind);
    logic [31:0] unique_value;
    unique_value = 32'ha500_0000 ^ 32'(run_number * 2654435761);
    cut_old = ~unique_value;
    case (kind)
      COMMIT: begin
        fill_entry(0, 32'h0, 32'h0);
        cut_write = 1'b1;
        cut_address = ADDR_CONTROL;
        cut_wdata = 32'h1;
      end
      STATUS_CLEAR: begin
        // list_error set by a first list, then a second commit pending
        // whose list sets it again at the frame start in the reset.
        fill_entry(0, OP_ILLEGAL_HIGH, 32'h0);
        setup_write(ADDR_CONTROL, 32'h1);
        frame_pulse();
        cycles(SETTLE_CYCLES);
        setup_read(ADDR_STATUS, LIST_ERROR | 32'h0000_000a);
        fill_entry(0, OP_ILLEGAL_HIGH, 32'h0);
        setup_write(ADDR_CONTROL, 32'h1);
        setup_write(ADDR_FILL + 12'h002, 32'h0);
        setup_read(ADDR_STATUS, WRITE_REFUSED | LIST_ERROR | 32'h0000_000b);
        cut_write = 1'b1;
        cut_address = ADDR_STATUS;
        cut_wdata = WRITE_REFUSED | LIST_ERROR;
      end
      FILL_REFUSED: begin
        // Refused while the commit is pending, written into the other bank
        // if performed again after the swap.
        fill_entry(0, 32'h0, 32'h0);
        setup_write(ADDR_CONTROL, 32'h1);
        setup_read(ADDR_STATUS, 32'h1);
        cut_write = 1'b1;
        cut_address = FILL_TARGET;
        cut_wdata = unique_value;
      end
      FILL_WRITE: begin
        setup_write(FILL_WRITE_TARGET, cut_old);
        cut_write = 1'b1;
        cut_address = FILL_WRITE_TARGET;
        cut_wdata = unique_value;
      end
      default: begin
        for (int entry = 0; entry < FONT_CHARACTERS_IN_LIST; entry++)
          fill_entry(entry, OP_CHAR_HIGH, 32'(FONT_CHARACTER));
        fill_entry(FONT_CHARACTERS_IN_LIST, 32'h0, 32'h0);
        setup_write(FONT_TARGET, cut_old);
        setup_write(ADDR_CONTROL, 32'h1);
        cut_write = kind == FONT_WRITE;
        cut_address = FONT_TARGET;
        cut_wdata = kind == FONT_WRITE ? unique_value : 32'h0;
        // The request follows the frame start so that it reaches the font
        // while the transform reads the character's strokes.
        @(posedge clk_cfg);
        #(DRIVE_DELAY);
        fork
          frame_pulse();
        join_none
        cycles(FONT_LEAD + FIRST_CUT - 1);
      end
    endcase
  endtask

  // CUT TRANSFER
  // Edges are counted from the edge before the request rises (edge 0). The
  // reset falls after edge cut, rises after edge cut + reset_cycles, and
  // frame_sync rises FRAME_DELAY clk_core cycles after the fall. A cut of
  // NO_CUT runs the transfer without a reset.
  localparam int NO_CUT = 1000;

  int ack_edges [$];
  int ack_count;
  int port_reset_edge;
  realtime port_reset_time;
  realtime request_time;
  realtime release_time;
  bit taken_before_reset;
  bit font_waiting;
  logic [31:0] ack_rdata;
  int follow_edge;
  bit follow_acked;
  logic [31:0] follow_rdata;
  int follow_wait;
  int take_edge;                   // first take after rst_cfg_n rises, edges after it

  task automatic cut_transfer(int cut, int reset_cycles, scenario_t scenario, int first_lead);
    int edge_index;
    int release_edge;
    int drop_edge;
    bit request_up;
    bit dropped;
    bit follow_up;
    bit rst_cfg_n_sampled;
    bit before_reset;

    ack_edges.delete();
    ack_count = 0;
    port_reset_edge = -1000;
    port_reset_time = 0;
    taken_before_reset = 1'b0;
    font_waiting = 1'b0;
    ack_rdata = 'x;
    follow_edge = -1;
    follow_acked = 1'b0;
    follow_rdata = 'x;
    follow_wait = 0;
    take_edge = -1;
    release_edge = cut + reset_cycles;
    drop_edge = scenario == FIRST ? release_edge - first_lead : release_edge + HOLD_AFTER;
    request_up = 1'b0;
    dropped = 1'b0;
    follow_up = 1'b0;
    start_times.delete();
    performed_times.delete();
    watching = 1'b1;

    for (edge_index = FIRST_CUT; ; edge_index++) begin
      @(posedge clk_cfg);

      // SAMPLE
      rst_cfg_n_sampled = rst_cfg_n;
      before_reset = port_reset_edge < -999;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown", $sformatf("edge %0d", edge_index));
      if (reg_ack === 1'b1) begin
        if (follow_up) begin
          follow_acked = 1'b1;
          follow_rdata = reg_rdata;
        end else begin
          ack_edges.push_back(edge_index);
          ack_count++;
          ack_rdata = reg_rdata;
        end
      end
      if (edge_index > 0 && before_reset && dut.request_level === 1'b1)
        taken_before_reset = 1'b1;
      if (edge_index > release_edge + 1 && take_edge < 0 && dut.request_level === 1'b1)
        take_edge = edge_index - 1 - release_edge;
      if (cut != NO_CUT && edge_index > cut && before_reset && dut.rst_cfg === 1'b1) begin
        port_reset_edge = edge_index;
        port_reset_time = $realtime;
        font_waiting = dut.u_transform.host_pending === 1'b1;
      end
      if (follow_up) begin
        follow_wait++;
        if (follow_acked || follow_wait > ACCESS_LIMIT)
          break;
      end
      if (cut == NO_CUT && (ack_count > 0 || edge_index > ACCESS_LIMIT))
        break;

      #(DRIVE_DELAY);

      // DRIVE
      if (edge_index == 0) begin
        reg_req = 1'b1;
        reg_write = cut_write;
        reg_addr = cut_address;
        reg_wdata = cut_wdata;
        request_up = 1'b1;
        request_time = $realtime;
      end
      if (edge_index == cut) begin
        rst_cfg_n = 1'b0;
        fork
          begin
            #(FRAME_DELAY * core_period);
            frame_pulse();
          end
        join_none
      end
      if (edge_index == release_edge) begin
        rst_cfg_n = 1'b1;
        release_time = $realtime;
      end

      // A reg_ack that the host sees ends the request, as does the hold limit.
      if (request_up && reg_ack === 1'b1 && edge_index > 0
          && ((scenario == DROP && rst_cfg_n_sampled && edge_index <= cut) || edge_index > release_edge))
        dropped = 1'b1;
      if (request_up && edge_index == drop_edge)
        dropped = 1'b1;
      if (request_up && dropped) begin
        reg_req = 1'b0;
        request_up = 1'b0;
        if (follow_edge < 0)
          follow_edge = scenario == FIRST ? release_edge + 1 : edge_index + 1;
        if (follow_edge <= release_edge + HOLD_AFTER && scenario != FIRST)
          follow_edge = release_edge + HOLD_AFTER + 1;
      end
      if (dropped && !follow_up && edge_index == follow_edge) begin
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_MARKER;
        reg_wdata = '0;
        follow_up = 1'b1;
      end
    end

    #(DRIVE_DELAY);
    reg_req = 1'b0;
    watching = 1'b0;
  endtask

  // PHASE
  function automatic phase_t cut_phase();
    bit started;
    bit performed;
    started = 1'b0;
    performed = 1'b0;
    foreach (start_times[i])
      if (start_times[i] > request_time && start_times[i] < port_reset_time)
        started = 1'b1;
    foreach (performed_times[i])
      if (performed_times[i] > request_time && performed_times[i] < port_reset_time)
        performed = 1'b1;
    foreach (ack_edges[i])
      if (ack_edges[i] <= port_reset_edge)
        return ACKNOWLEDGED;
    if (performed)
      return PERFORMED;
    if (started)
      return STARTED;
    if (taken_before_reset)
      return TAKEN;
    return NOT_TAKEN;
  endfunction

  // The bridge saw the request level before the port left its reset.
  function automatic bit bridge_started();
    foreach (start_times[i])
      if (start_times[i] > request_time && start_times[i] < release_time)
        return 1'b1;
    return 1'b0;
  endfunction

  // OUTCOME AT THE PORTS
  task automatic read_outcome(kind_t kind, output outcome_t outcome, output string seen);
    logic [31:0] status;
    logic [31:0] word;
    bit acked;
    bit acked_word;
    outcome = UNKNOWN;
    seen = "";
    case (kind)
      COMMIT: begin
        read_word(ADDR_STATUS, status, acked);
        seen = $sformatf("STATUS 0x%08h", status);
        if (acked)
          case (status)
            32'h0000_0000: outcome = NONE;
            32'h0000_000a: outcome = BEFORE;
            32'h0000_0001: outcome = AFTER_ONLY;
            32'h0000_000b: outcome = BOTH;
            default: outcome = UNKNOWN;
          endcase
      end
      STATUS_CLEAR: begin
        read_word(ADDR_STATUS, status, acked);
        seen = $sformatf("STATUS 0x%08h", status);
        if (acked)
          case (status)
            32'h0000_0c02: outcome = NONE;
            32'h0000_0402: outcome = BEFORE;
            32'h0000_0002: outcome = LATE;
            default: outcome = UNKNOWN;
          endcase
      end
      FILL_REFUSED: begin
        read_word(ADDR_STATUS, status, acked);
        read_word(FILL_TARGET, word, acked_word);
        seen = $sformatf("STATUS 0x%08h, word 0x%08h of bank A", status, word);
        if (acked && acked_word) begin
          if (status === 32'h0000_000a)
            outcome = word === cut_wdata ? AFTER_ONLY : NONE;
          else if (status === (WRITE_REFUSED | 32'h0000_000a))
            outcome = word === cut_wdata ? BOTH : BEFORE;
        end
      end
      FILL_WRITE, FONT_WRITE: begin
        read_word(cut_address, word, acked);
        seen = $sformatf("word 0x%08h", word);
        if (acked)
          outcome = word === cut_wdata ? SOME : word === cut_old ? NONE : UNKNOWN;
      end
      default: begin
        outcome = UNCHECKED;
      end
    endcase
    if (!acked && kind != FONT_READ)
      seen = {seen, ", the outcome read had no reg_ack"};
  endtask

  // CHECK OF ONE CUT
  task automatic check_cut(kind_t kind, scenario_t scenario, string what);
    phase_t phase;
    outcome_t outcome;
    outcome_t expected;
    string seen;
    int acks_before;
    int acks_after;
    int expected_before;
    int expected_after;

    phase = cut_phase();
    what = $sformatf("%s, phase '%s'", what, phase_name(phase));
    read_outcome(kind, outcome, seen);

    // EXPECTED BY THE PHASE TABLE
    // A request not yet taken is a request raised in the reset: held, it is
    // served once after the reset, and dropped in it, never.
    case (phase)
      NOT_TAKEN: expected = scenario == FIRST ? NONE : AFTER_ONLY;
      TAKEN: expected = bridge_started() ? BEFORE : NONE;
      default: expected = BEFORE;
    endcase
    expected_before = phase == ACKNOWLEDGED ? 1 : 0;
    expected_after = phase == NOT_TAKEN && scenario != FIRST ? 1 : 0;

    phase_runs[phase]++;
    kind_phase_runs[kind][phase]++;
    if (expected != NONE)
      phase_once[phase]++;
    if (phase == STARTED && font_waiting)
      font_waits++;

    // PERFORMED ONCE OR NOT AT ALL
    case (outcome)
      UNCHECKED: begin
      end
      UNKNOWN: fail("outcome unknown", $sformatf("%s: %s", what, seen));
      BOTH: fail("performed twice", $sformatf("%s: %s", what, seen));
      LATE: begin
        if (expected == BEFORE)
          fail("performed twice", $sformatf("%s: %s", what, seen));
        else if (expected == NONE)
          fail("performed after the reset", $sformatf("%s: %s, expected %s", what, seen, outcome_name(expected)));
      end
      AFTER_ONLY: begin
        if (expected == NONE)
          fail("performed after the reset", $sformatf("%s: %s, expected %s", what, seen, outcome_name(expected)));
        else if (expected != AFTER_ONLY)
          fail("count", $sformatf("%s: %s, expected %s", what, seen, outcome_name(expected)));
      end
      SOME: begin
        if (expected == NONE)
          fail("performed after the reset", $sformatf("%s: %s, expected %s", what, seen, outcome_name(expected)));
      end
      default: begin
        if (outcome != expected)
          fail("count", $sformatf("%s: %s, expected %s", what, seen, outcome_name(expected)));
      end
    endcase

    // REG_ACK
    acks_before = 0;
    acks_after = 0;
    foreach (ack_edges[i])
      if (ack_edges[i] <= port_reset_edge)
        acks_before++;
      else
        acks_after++;
    if (acks_before > expected_before)
      fail("second reg_ack", $sformatf("%s: %0d reg_ack before the reset", what, acks_before));
    if (acks_after > expected_after)
      fail(expected_before + acks_before > 0 ? "second reg_ack" : "reg_ack after the reset",
           $sformatf("%s: %0d reg_ack after the reset at edge %0d", what, acks_after, ack_edges[$]));
    if (acks_after < expected_after)
      fail("no reg_ack", $sformatf("%s: the request held through the reset was not answered", what));
    if (!cut_write && acks_before + acks_after > 0 && ack_rdata !== cut_old)
      fail("read data", $sformatf("%s: reg_rdata 0x%08h, word holds 0x%08h", what, ack_rdata, cut_old));

    // TAKE AFTER THE RESET
    // A request that waits when rst_cfg_n rises is taken at its 4th edge.
    if (scenario == FIRST || phase == NOT_TAKEN) begin
      take_edges[take_edge]++;
      if (take_edge != 4)
        fail("take edge", $sformatf("%s: the %s request was taken at clk_cfg edge %0d after rst_cfg_n rose", what,
                                    scenario == FIRST ? "first-cycle" : "held", take_edge));
    end

    // THE NEXT REQUEST
    if (!follow_acked)
      fail(scenario == FIRST ? "first request" : "later request",
           $sformatf("%s: the read raised at edge %0d was not answered", what, follow_edge));
    else if (follow_rdata !== marker)
      fail(scenario == FIRST ? "first request" : "later request",
           $sformatf("%s: the read raised at edge %0d gave 0x%08h, expected 0x%08h", what, follow_edge,
                     follow_rdata, marker));
    else if (scenario == FIRST)
      first_requests++;
    else
      later_requests++;

    $display("REG RESET RUN %s: %s, %0d reg_ack, %s", what, seen == "" ? "no outcome read" : seen,
             ack_count, outcome_name(outcome));
  endtask

  // SWEEP
  localparam int OFFSETS = 6;
  real offsets [OFFSETS];
  int cuts = 0;

  task automatic sweep(kind_t kind, real offset);
    int ack_edge;
    int reset_cycles;
    string what;

    // The transfer without a reset gives the edge of its reg_ack.
    setup_ok = 1'b1;
    setup_what = $sformatf("%s, offset %0.2f ns, reference", kind_name(kind), offset);
    start_run(offset);
    setup_kind(kind);
    if (!setup_ok)
      return;
    cut_transfer(NO_CUT, 0, HOLD, 0);
    if (ack_count != 1) begin
      fail("reference", $sformatf("%s: %0d reg_ack without a reset", setup_what, ack_count));
      return;
    end
    ack_edge = ack_edges[0];
    if (!cut_write && ack_rdata !== cut_old)
      fail("reference", $sformatf("%s: reg_rdata 0x%08h, word holds 0x%08h", setup_what, ack_rdata, cut_old));
    $display("REG RESET REFERENCE %s: reg_ack at edge %0d", setup_what, ack_edge);

    for (int cut = FIRST_CUT; cut <= ack_edge + CUTS_AFTER_ACK; cut++) begin
      reset_cycles = 16 + (cut - FIRST_CUT) % 6;
      for (int s = 0; s < 3; s++) begin
        scenario_t scenario;
        int first_lead;
        scenario = scenario_t'(s);
        if (scenario == DROP && cut < ack_edge)
          continue;
        first_lead = (cut % 2 == 0) ? 0 : 3;
        what = $sformatf("%s, offset %0.2f ns, cut %0d, reset %0d cycles, %s", kind_name(kind), offset, cut,
                         reset_cycles, scenario_name(scenario));
        setup_ok = 1'b1;
        setup_what = what;
        start_run(offset);
        setup_kind(kind);
        if (!setup_ok)
          continue;
        cut_transfer(cut, reset_cycles, scenario, first_lead);
        check_cut(kind, scenario, what);
        kind_runs[kind]++;
        runs++;
      end
      cuts++;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.70;
    if (!$value$plusargs("release=%s", release_name))
      release_name = "?";
    foreach (offsets[o])
      offsets[o] = (0.05 + real'(o) / OFFSETS) * core_period;
    $display("REG RESET release %s, clk_core %0.3f ns, clk_cfg %0.1f ns", release_name, core_period, CFG_PERIOD);

    setup_ok = 1'b1;
    setup_what = "font";
    start_run(offsets[0]);
    check_map();
    if (!applies || errors > 0) begin
      $display("REG RESET release %s: the register map check ended the test, %0d errors", release_name, errors);
      $finish;
    end
    load_font();

    for (int k = 0; k <= FONT_READ; k++)
      foreach (offsets[o])
        sweep(kind_t'(k), offsets[o]);

    foreach (kind_runs[k]) begin
      string counts;
      counts = "";
      for (int p = 0; p <= ACKNOWLEDGED; p++)
        counts = {counts, $sformatf("%s %0d %s", p == 0 ? "" : ",",
                                    kind_phase_runs[k].exists(phase_t'(p)) ? kind_phase_runs[k][phase_t'(p)] : 0,
                                    phase_label(phase_t'(p)))};
      $display("REG RESET %s: %0d runs:%s", kind_name(k), kind_runs[k], counts);
    end
    for (int p = 0; p <= ACKNOWLEDGED; p++) begin
      int phase_count;
      int performed_count;
      phase_count = phase_runs.exists(phase_t'(p)) ? phase_runs[phase_t'(p)] : 0;
      performed_count = phase_once.exists(phase_t'(p)) ? phase_once[phase_t'(p)] : 0;
      $display("REG RESET phase '%s': %0d runs, %0d to be performed once and %0d not at all", phase_name(phase_t'(p)),
               phase_count, performed_count, phase_count - performed_count);
    end
    foreach (take_edges[e])
      $display("REG RESET requests waiting as rst_cfg_n rose, taken at its clk_cfg edge %0d: %0d", e, take_edges[e]);
    $display("REG RESET release %s: %0d cuts, %0d runs, %0d with a font access waiting, %0d first-cycle and %0d later requests served, %0d errors",
             release_name, cuts, runs, font_waits, first_requests, later_requests, errors);
    if (errors == 0)
      $display("REG RESET PASS");
    else
      $display("REG RESET FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(50.0e6);
    $display("REG RESET FAIL: time-out at %0t", $realtime);
    $finish;
  end

endmodule
