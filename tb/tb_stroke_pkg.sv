// Register map, host-side image of the block and list generators for the testbench.
package tb_stroke_pkg;

  import stroke_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STEP_SHIFT = 12'h002;
  localparam logic [11:0] ADDR_DWELL = 12'h003;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_GAIN = 12'h010;
  localparam logic [11:0] ADDR_COEF_X = 12'h020;
  localparam logic [11:0] ADDR_COEF_Y = 12'h030;
  localparam logic [11:0] ADDR_FONT = 12'h400;
  localparam logic [11:0] ADDR_FILL = 12'h800;

  // STATUS BITS
  localparam int COMMIT_PENDING = 0;
  localparam int LIST_VALID = 1;
  localparam int BUSY = 2;
  localparam int ACTIVE_BANK = 3;
  localparam int CORE_RESET = 8;
  localparam int OVERRUN = 9;
  localparam int LIST_ERROR = 10;
  localparam int WRITE_REFUSED = 11;
  localparam int COMMIT_REFUSED = 12;
  localparam int UNDERRUN = 13;

  // UNUSED ENTRY BITS
  localparam logic [63:0] SPARE_END = 64'h0fff_ffff_ffff_ffff;
  localparam logic [63:0] SPARE_POINT = 64'h0fff_ffff_0000_0000;
  localparam logic [63:0] SPARE_ATTR = 64'h0fff_ffff_ffff_f000;
  localparam logic [63:0] SPARE_MATRIX = 64'h0fff_0000_0000_0000;
  localparam logic [63:0] SPARE_CHAR = 64'h0fff_ffff_ffff_ff00;
  localparam logic [63:0] SPARE_ARC = 64'h0fff_0000_fc00_f000;

  typedef struct packed {
    logic [9:0][23:0] coef_x;
    logic [9:0][23:0] coef_y;
    logic [15:0][11:0] gain;
    logic [2:0] step_shift;
    logic [7:0] dwell;
  } config_set_t;

  typedef logic [63:0] entry_queue_t [$];
  typedef logic [31:0] font_image_t [FONT_WORDS];

  function automatic step_t make_step(int x, int y, int intensity);
    step_t step;
    step.x = 16'(x);
    step.y = 16'(y);
    step.intensity = 12'(intensity);
    return step;
  endfunction

  // RANDOM NUMBERS
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int clamp16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [63:0] random_bits64();
    return {$urandom(), $urandom()};
  endfunction

  // CONFIGURATION SETS
  function automatic config_set_t reset_set();
    config_set_t set;
    set = '0;
    set.coef_x[A10] = 24'h400000;
    set.coef_y[A01] = 24'h400000;
    return set;
  endfunction

  function automatic logic [15:0][11:0] flat_gain(int gain);
    logic [15:0][11:0] table_out;
    for (int k = 0; k < 16; k++)
      table_out[k] = 12'(gain);
    return table_out;
  endfunction

  // One axis of a warp. All terms but the offset are scaled down together
  // until both slope sums meet the bound of 2^23 in coefficient codes.
  function automatic logic [9:0][23:0] random_axis(bit y_axis, int offset_range, int cubic_range);
    longint a [10];
    longint sum_u;
    longint sum_v;
    longint worst;
    longint limit;
    logic [9:0][23:0] code;

    limit = 64'sd1 <<< 23;
    a[A00] = random_range(-offset_range, offset_range);
    a[y_axis ? A01 : A10] = random_range(3 << 20, 5 << 20) * (chance(10) ? -1 : 1);
    a[y_axis ? A10 : A01] = random_range(-(1 << 20), 1 << 20);
    a[A20] = random_range(-cubic_range, cubic_range);
    a[A11] = random_range(-cubic_range, cubic_range);
    a[A02] = random_range(-cubic_range, cubic_range);
    a[A30] = random_range(-cubic_range, cubic_range);
    a[A21] = random_range(-cubic_range, cubic_range);
    a[A12] = random_range(-cubic_range, cubic_range);
    a[A03] = random_range(-cubic_range, cubic_range);

    sum_u = abs64(a[A10]) + 2 * abs64(a[A20]) + abs64(a[A11])
          + 3 * abs64(a[A30]) + 2 * abs64(a[A21]) + abs64(a[A12]);
    sum_v = abs64(a[A01]) + abs64(a[A11]) + 2 * abs64(a[A02])
          + abs64(a[A21]) + 2 * abs64(a[A12]) + 3 * abs64(a[A03]);
    worst = sum_u > sum_v ? sum_u : sum_v;
    if (worst > limit)
      for (int k = 1; k < 10; k++)
        a[k] = a[k] * limit / worst;

    for (int k = 0; k < 10; k++)
      code[k] = 24'(a[k]);
    return code;
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic config_set_t random_set(int offset_range, int cubic_range, int max_shift);
    config_set_t set;
    set.coef_x = random_axis(1'b0, offset_range, cubic_range);
    set.coef_y = random_axis(1'b1, offset_range, cubic_range);
    for (int k = 0; k < 16; k++)
      set.gain[k] = 12'(random_range(chance(20) ? 2048 : 256, 4095));
    set.step_shift = 3'(chance(50) ? 0 : random_range(0, max_shift));
    set.dwell = 8'(random_range(0, 255));
    return set;
  endfunction

  // FONTS
  // A few glyphs wrap past word 1023 and read directory words as strokes.
  function automatic void random_font(output font_image_t font, input int long_percent);
    int first;
    int count;
    int reach;
    logic [31:0] word;

    for (int code = 0; code < 128; code++) begin
      count = chance(long_percent) ? 63 : random_range(0, 9);
      first = chance(10) ? random_range(1000, 1023) : random_range(128, 1023);
      word = font_directory(first, count);
      font[code] = word | {16'($urandom()), 16'd0};
    end
    for (int address = 128; address < FONT_WORDS; address++) begin
      reach = chance(8) ? 127 : 20;
      word = font_stroke(chance(70), random_range(-reach, reach), random_range(-reach, reach));
      font[address] = word | {15'($urandom()), 17'd0};
    end
  endfunction

  // HOST IMAGE OF THE BLOCK
  class chip_image;

    logic [63:0] bank [2][LIST_ENTRIES];
    logic [31:0] font [FONT_WORDS];
    bit bank_written [2][2 * LIST_ENTRIES];   // by word
    bit font_written [FONT_WORDS];
    config_set_t staging;
    config_set_t live;
    bit active_bank;
    bit commit_pending;
    bit list_valid;
    bit core_reset;
    int setup_multipliers;

    function new(int setup_multipliers);
      this.setup_multipliers = setup_multipliers;
      foreach (bank[b, i])
        bank[b][i] = 'x;
      foreach (font[i])
        font[i] = 'x;
      foreach (bank_written[b, i])
        bank_written[b][i] = 1'b0;
      foreach (font_written[i])
        font_written[i] = 1'b0;
      reset_core();
    endfunction

    function void reset_core();
      staging = reset_set();
      live = reset_set();
      active_bank = 1'b0;
      commit_pending = 1'b0;
      list_valid = 1'b0;
      core_reset = 1'b1;
    endfunction

    static function bit is_staging(logic [11:0] address);
      return address == ADDR_STEP_SHIFT || address == ADDR_DWELL
          || (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
          || (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10)
          || (address >= ADDR_COEF_Y && address < ADDR_COEF_Y + 10);
    endfunction

    // Returns 1 when the write is refused
    function bit write(logic [11:0] address, logic [31:0] data);
      if (commit_pending && (address[11:10] == 2'd2 || is_staging(address)))
        return 1'b1;
      case (address[11:10])
        2'd0: write_register(address, data);
        2'd1: begin
          font[address[9:0]] = data;
          font_written[address[9:0]] = 1'b1;
        end
        2'd2: begin
          bank_written[!active_bank][address[9:0]] = 1'b1;
          if (address[0])
            bank[!active_bank][address[9:1]][63:32] = data;
          else
            bank[!active_bank][address[9:1]][31:0] = data;
        end
        default: ;
      endcase
      return 1'b0;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      if (address == ADDR_CONTROL) begin
        if (data[0] && !core_reset)
          commit_pending = 1'b1;
      end else if (address == ADDR_STATUS) begin
        if (data[CORE_RESET])
          core_reset = 1'b0;
      end else if (address == ADDR_STEP_SHIFT) begin
        staging.step_shift = data[2:0];
      end else if (address == ADDR_DWELL) begin
        staging.dwell = data[7:0];
      end else if (address >= ADDR_GAIN && address < ADDR_GAIN + 16) begin
        staging.gain[address - ADDR_GAIN] = data[11:0];
      end else if (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10) begin
        staging.coef_x[address - ADDR_COEF_X] = data[23:0];
      end else if (address >= ADDR_COEF_Y && address < ADDR_COEF_Y + 10) begin
        staging.coef_y[address - ADDR_COEF_Y] = data[23:0];
      end
    endfunction

    // Memory words hold unknown data until written
    function bit known(logic [11:0] address);
      case (address[11:10])
        2'd1: return font_written[address[9:0]];
        2'd2: return bank_written[!active_bank][address[9:0]];
        default: return 1'b1;
      endcase
    endfunction

    // Expected read data; STATUS is checked bit by bit by the caller
    function logic [31:0] read(logic [11:0] address);
      case (address[11:10])
        2'd0: return read_register(address);
        2'd1: return font[address[9:0]];
        2'd2: return address[0] ? bank[!active_bank][address[9:1]][63:32]
                                : bank[!active_bank][address[9:1]][31:0];
        default: return 32'd0;
      endcase
    endfunction

    function logic [31:0] read_register(logic [11:0] address);
      if (address == ADDR_STEP_SHIFT)
        return 32'(staging.step_shift);
      if (address == ADDR_DWELL)
        return 32'(staging.dwell);
      if (address == ADDR_PARAMS)
        return {16'd0, 8'(setup_interval(setup_multipliers)), 5'd0, 3'(setup_multipliers)};
      if (address >= ADDR_GAIN && address < ADDR_GAIN + 16)
        return 32'(staging.gain[address - ADDR_GAIN]);
      if (address >= ADDR_COEF_X && address < ADDR_COEF_X + 10)
        return 32'(staging.coef_x[address - ADDR_COEF_X]);
      if (address >= ADDR_COEF_Y && address < ADDR_COEF_Y + 10)
        return 32'(staging.coef_y[address - ADDR_COEF_Y]);
      return 32'd0;
    endfunction

    function logic [31:0] status_flags();
      logic [31:0] flags;
      flags = '0;
      flags[COMMIT_PENDING] = commit_pending;
      flags[LIST_VALID] = list_valid;
      flags[ACTIVE_BANK] = active_bank;
      flags[CORE_RESET] = core_reset;
      return flags;
    endfunction

    // Frame start: takes a pending commit and tells whether a list is drawn
    function bit frame_start();
      if (commit_pending) begin
        active_bank = !active_bank;
        live = staging;
        commit_pending = 1'b0;
        list_valid = 1'b1;
      end
      return list_valid;
    endfunction

  endclass

  // LIST BUILDER
  // Counts the cycles of the step stream from the chord rule alone
  // (b + max(n, I) a chord, no blank drawn before the first chord), as a
  // check on the length of the model's stream.
  class list_builder;

    entry_queue_t entries;
    int interval;
    int step_shift;
    bit spare_noise;
    font_image_t font;

    int point_x;
    int point_y;
    logic signed [11:0] matrix [4];
    int cycles;
    int steps;
    int chords;
    int dwell_cycles;
    int blank;
    bit drawn;
    bit ended;                 // an entry has ended the list
    int pen;
    int segment_end [$];       // stream cycle of each segment's last step
    int segment_x [$];
    int segment_y [$];
    int segment_lit [$];

    // Saved state for a trial entry
    local int saved_size;
    local int saved_x;
    local int saved_y;
    local logic signed [11:0] saved_matrix [4];
    local int saved_cycles;
    local int saved_steps;
    local int saved_chords;
    local int saved_dwell;
    local int saved_blank;
    local bit saved_drawn;
    local bit saved_ended;
    local int saved_pen;

    function new(int interval, int step_shift, bit spare_noise = 1'b0);
      this.interval = interval;
      this.step_shift = step_shift;
      this.spare_noise = spare_noise;
      foreach (font[i])
        font[i] = '0;
      point_x = 0;
      point_y = 0;
      matrix = '{12'sd256, 12'sd0, 12'sd0, 12'sd256};
      cycles = 0;
      steps = 0;
      chords = 0;
      dwell_cycles = 0;
      blank = 0;
      drawn = 1'b0;
      ended = 1'b0;
      pen = 0;
    endfunction

    function void save();
      saved_size = entries.size();
      saved_x = point_x;
      saved_y = point_y;
      saved_matrix = matrix;
      saved_cycles = cycles;
      saved_steps = steps;
      saved_chords = chords;
      saved_dwell = dwell_cycles;
      saved_blank = blank;
      saved_drawn = drawn;
      saved_ended = ended;
      saved_pen = pen;
    endfunction

    function void restore();
      while (entries.size() > saved_size)
        void'(entries.pop_back());
      while (segment_end.size() > 0 && segment_end[segment_end.size() - 1] >= saved_cycles) begin
        void'(segment_end.pop_back());
        void'(segment_x.pop_back());
        void'(segment_y.pop_back());
        void'(segment_lit.pop_back());
      end
      point_x = saved_x;
      point_y = saved_y;
      matrix = saved_matrix;
      cycles = saved_cycles;
      steps = saved_steps;
      chords = saved_chords;
      dwell_cycles = saved_dwell;
      blank = saved_blank;
      drawn = saved_drawn;
      ended = saved_ended;
      pen = saved_pen;
    endfunction

    local function void push(logic [63:0] entry, logic [63:0] spare);
      entries.push_back(spare_noise ? entry | (random_bits64() & spare) : entry);
    endfunction

    local function void add_blank(int count);
      if (ended)
        return;
      blank = blank + count > BLANK_LIMIT ? BLANK_LIMIT : blank + count;
    endfunction

    // Chord timing of one segment from the current point
    local function void segment_to(int x, int y, int lit);
      int dx;
      int dy;
      int length;
      int total;
      int n;

      if (ended)
        return;
      dx = x - point_x;
      dy = y - point_y;
      length = dx < 0 ? -dx : dx;
      if ((dy < 0 ? -dy : dy) > length)
        length = dy < 0 ? -dy : dy;
      if (length == 0) begin
        add_blank(1);
        return;
      end
      total = (length + (1 << step_shift) - 1) >> step_shift;
      if (drawn)
        cycles += blank;
      blank = 0;
      drawn = 1'b1;
      for (int first = 0; first < total; first += CHORD_STEPS) begin
        n = total - first < CHORD_STEPS ? total - first : CHORD_STEPS;
        if (first + n == total) begin
          segment_end.push_back(cycles + n - 1);
          segment_x.push_back(x);
          segment_y.push_back(y);
          segment_lit.push_back(lit);
        end
        cycles += n > interval ? n : interval;
        dwell_cycles += n < interval ? interval - n : 0;
        steps += n;
        chords++;
      end
      point_x = x;
      point_y = y;
    endfunction

    function void move(int x, int y);
      push(entry_move(x, y), SPARE_POINT);
      segment_to(clamp16(x), clamp16(y), 0);
    endfunction

    function void draw(int x, int y);
      push(entry_draw(x, y), SPARE_POINT);
      segment_to(clamp16(x), clamp16(y), pen);
    endfunction

    function void attr(int intensity);
      push(entry_attr(intensity), SPARE_ATTR);
      pen = intensity & 12'hfff;
      add_blank(1);
    endfunction

    function void set_matrix(int m00, int m01, int m10, int m11);
      push(entry_matrix(m00, m01, m10, m11), SPARE_MATRIX);
      matrix = '{12'(m00), 12'(m01), 12'(m10), 12'(m11)};
      add_blank(1);
    endfunction

    function void character(int code);
      logic [31:0] directory;
      logic [31:0] stroke;
      logic [9:0] address;
      longint gx;
      longint gy;
      int origin_x;
      int origin_y;

      push(entry_char(code), SPARE_CHAR);
      if (code > 127)
        ended = 1'b1;
      if (ended)
        return;
      directory = font[code];
      origin_x = point_x;
      origin_y = point_y;
      add_blank(CHAR_BLANK);
      for (int k = 0; k < int'(directory[15:10]); k++) begin
        address = directory[9:0] + 10'(k);
        stroke = font[address];
        gx = longint'($signed(stroke[7:0]));
        gy = longint'($signed(stroke[15:8]));
        segment_to(clamp16(origin_x + int'((matrix[0] * gx + matrix[1] * gy + 128) >>> 8)),
                   clamp16(origin_y + int'((matrix[2] * gx + matrix[3] * gy + 128) >>> 8)),
                   stroke[16] ? pen : 0);
      end
    endfunction

    function void arc(int radius, int start, int sweep);
      longint center_x;
      longint center_y;
      int turn;
      int advance;
      logic [9:0] angle;

      push(entry_arc(radius, start, sweep), SPARE_ARC);
      if (sweep > 1024 || sweep < -1024)
        ended = 1'b1;
      if (ended)
        return;
      if (sweep == 0) begin
        add_blank(1);
        return;
      end
      center_x = longint'(point_x) - longint'(arc_cos(16'(radius), 10'(start)));
      center_y = longint'(point_y) - longint'(arc_sin(16'(radius), 10'(start)));
      turn = sweep < 0 ? -sweep : sweep;
      for (int j = 1; j <= (turn + 7) / 8; j++) begin
        advance = 8 * j < turn ? 8 * j : turn;
        angle = 10'(start + (sweep < 0 ? -advance : advance));
        segment_to(clamp16(int'(center_x + longint'(arc_cos(16'(radius), angle)))),
                   clamp16(int'(center_y + longint'(arc_sin(16'(radius), angle)))), pen);
      end
    endfunction

    function void finish();
      push(entry_end(), SPARE_END);
    endfunction

    // An entry that ends the list
    function void stop(logic [63:0] entry);
      entries.push_back(entry);
      ended = 1'b1;
    endfunction

  endclass

  // RANDOM LISTS
  function automatic int near(int value, int span);
    return clamp16(value + random_range(-span, span));
  endfunction

  function automatic int random_target(int value);
    int choice;
    choice = random_range(0, 99);
    if (choice < 30)
      return near(value, 12);
    if (choice < 60)
      return near(value, 90);
    if (choice < 85)
      return near(value, 600);
    if (choice < 93)
      return near(value, 4000);
    if (choice < 96)
      return 32767;
    if (choice < 98)
      return -32768;
    return random_range(-32768, 32767);
  endfunction

  // Random entries until the stream reaches the budget in cycles. One entry
  // may use at most a quarter of it.
  function automatic void random_list(list_builder list, int budget, int char_percent, int arc_percent);
    int kind;
    int radius;
    int sweep;
    int cycles_before;
    int attempts;

    attempts = 0;
    while (list.cycles < budget && list.entries.size() < 480 && attempts < 2000) begin
      attempts++;
      list.save();
      cycles_before = list.cycles;
      kind = random_range(0, 99);
      if (kind < char_percent) begin
        list.character(random_range(0, 127));
      end else if (kind < char_percent + arc_percent) begin
        case (random_range(0, 3))
          0: radius = random_range(0, 100);
          1: radius = random_range(100, 2000);
          2: radius = random_range(2000, 12000);
          default: radius = random_range(0, 65535);
        endcase
        if (chance(8))
          sweep = chance(50) ? 1024 : -1024;
        else if (chance(6))
          sweep = 0;
        else
          sweep = random_range(-200, 200);
        list.arc(radius, random_range(0, 1023), sweep);
      end else if (kind < char_percent + arc_percent + 30) begin
        list.draw(random_target(list.point_x), random_target(list.point_y));
      end else if (kind < char_percent + arc_percent + 40) begin
        list.move(random_target(list.point_x), random_target(list.point_y));
      end else if (kind < char_percent + arc_percent + 50) begin
        list.attr(random_range(0, 4095));
      end else if (kind < char_percent + arc_percent + 54) begin
        if (chance(15))
          list.set_matrix(random_range(-2048, 2047), random_range(-2048, 2047),
                          random_range(-2048, 2047), random_range(-2048, 2047));
        else
          list.set_matrix(random_range(128, 640) * (chance(20) ? -1 : 1), random_range(-300, 300),
                          random_range(-300, 300), random_range(128, 640) * (chance(20) ? -1 : 1));
      end else if (kind < char_percent + arc_percent + 57) begin
        if (chance(50))
          list.draw(list.point_x, list.point_y);
        else
          list.move(list.point_x, list.point_y);
      end else begin
        list.draw(near(list.point_x, 40), near(list.point_y, 40));
      end
      if (list.cycles - cycles_before > budget / 4)
        list.restore();
    end
    list.finish();
  endfunction

  // BENCH CLASSES
  `include "tb_host_port.svh"
  `include "tb_dac_monitor.svh"
  `include "tb_stroke_bench.svh"

endpackage
