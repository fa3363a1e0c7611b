package stroke_model_pkg;

  `include "sine_table.svh"

  typedef logic signed [127:0] wide_t;
  typedef logic signed [47:0] position_t;

  // OPCODES
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_MOVE = 4'd1;
  localparam logic [3:0] OP_DRAW = 4'd2;
  localparam logic [3:0] OP_ATTR = 4'd3;
  localparam logic [3:0] OP_MATRIX = 4'd4;
  localparam logic [3:0] OP_CHAR = 4'd5;
  localparam logic [3:0] OP_ARC = 4'd6;

  // COEFFICIENT ORDER
  localparam int A00 = 0;
  localparam int A10 = 1;
  localparam int A01 = 2;
  localparam int A20 = 3;
  localparam int A11 = 4;
  localparam int A02 = 5;
  localparam int A30 = 6;
  localparam int A21 = 7;
  localparam int A12 = 8;
  localparam int A03 = 9;

  // The specification's bound on the error accumulated over a chord, against
  // real arithmetic, for warps of slope at most 2 (error analysis)
  localparam real ERROR_BOUND_LSB = 0.15;

  localparam int LIST_ENTRIES = 512;
  localparam int FONT_WORDS = 1024;
  localparam int CHORD_STEPS = 256;
  localparam int BLANK_LIMIT = 65535;
  localparam int CHAR_BLANK = 8;

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [11:0] intensity;
  } step_t;

  typedef struct {
    logic signed [15:0] x0;
    logic signed [15:0] y0;
    logic signed [15:0] x1;
    logic signed [15:0] y1;
    logic [11:0] intensity;
    int blank;
  } segment_t;

  typedef struct {
    position_t p_x;
    position_t d1_x;
    position_t d2_x;
    position_t d3_x;
    position_t p_y;
    position_t d1_y;
    position_t d2_y;
    position_t d3_y;
    int steps;                                // n, 1 to 256
    int blank;
    logic [11:0] segment_intensity;
    logic [11:0] lit;                         // ci
    logic [11:0] dwell;                       // di
    int segment;                              // index into segments
    int first_step;                           // 256 m
    int segment_steps;                        // N
  } chord_t;

  // LIST AND FONT WORDS
  function automatic logic [63:0] entry_end();
    return 64'd0;
  endfunction

  function automatic logic [63:0] entry_move(int x, int y);
    return {OP_MOVE, 28'd0, 16'(x), 16'(y)};
  endfunction

  function automatic logic [63:0] entry_draw(int x, int y);
    return {OP_DRAW, 28'd0, 16'(x), 16'(y)};
  endfunction

  function automatic logic [63:0] entry_attr(int intensity);
    return {OP_ATTR, 48'd0, 12'(intensity)};
  endfunction

  function automatic logic [63:0] entry_matrix(int m00, int m01, int m10, int m11);
    return {OP_MATRIX, 12'd0, 12'(m00), 12'(m01), 12'(m10), 12'(m11)};
  endfunction

  function automatic logic [63:0] entry_char(int code);
    return {OP_CHAR, 52'd0, 8'(code)};
  endfunction

  function automatic logic [63:0] entry_arc(int radius, int start, int sweep);
    return {OP_ARC, 12'd0, 16'(radius), 6'd0, 10'(start), 4'd0, 12'(sweep)};
  endfunction

  function automatic logic [31:0] font_directory(int first, int count);
    return {16'd0, 6'(count), 10'(first)};
  endfunction

  function automatic logic [31:0] font_stroke(bit pen, int gx, int gy);
    return {15'd0, pen, 8'(gy), 8'(gx)};
  endfunction

  function automatic int setup_interval(int setup_multipliers);
    case (setup_multipliers)
      1: return 80;
      2: return 40;
      3: return 27;
      4: return 20;
      default: return 0;
    endcase
  endfunction

  // ARITHMETIC
  function automatic wide_t magnitude(wide_t value);
    return value < 0 ? -value : value;
  endfunction

  function automatic wide_t maximum(wide_t a, wide_t b);
    return a > b ? a : b;
  endfunction

  function automatic wide_t minimum(wide_t a, wide_t b);
    return a < b ? a : b;
  endfunction

  function automatic logic signed [15:0] saturate16(wide_t value);
    if (value > 32767)
      return 16'sh7fff;
    if (value < -32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic wide_t arc_cos(logic [15:0] radius, logic [9:0] angle);
    logic [9:0] shifted;
    shifted = angle + 10'd256;
    return (wide_t'(radius) * wide_t'(sine_table(shifted)) + (wide_t'(1) <<< 14)) >>> 15;
  endfunction

  function automatic wide_t arc_sin(logic [15:0] radius, logic [9:0] angle);
    return (wide_t'(radius) * wide_t'(sine_table(angle)) + (wide_t'(1) <<< 14)) >>> 15;
  endfunction

  function automatic wide_t madd(wide_t c, wide_t a, wide_t b);
    return c + ((a * b) >>> 39);
  endfunction

  function automatic wide_t widen_coefficient(logic [23:0] code);
    return wide_t'($signed(code)) <<< 25;
  endfunction

  // Nine multiply-adds in the order of the setup schedule
  function automatic wide_t evaluate_warp(logic [9:0][23:0] coef, wide_t u, wide_t v);
    wide_t a [10];
    wide_t a2;
    wide_t b1;
    wide_t b0;
    wide_t t2;
    wide_t a1;
    wide_t c0;
    wide_t t1;
    wide_t a0;

    for (int k = 0; k < 10; k++)
      a[k] = widen_coefficient(coef[k]);

    a2 = madd(a[A20], a[A21], v);
    b1 = madd(a[A11], a[A12], v);
    b0 = madd(a[A02], a[A03], v);
    t2 = madd(a2, a[A30], u);
    a1 = madd(a[A10], b1, v);
    c0 = madd(a[A01], b0, v);
    t1 = madd(a1, t2, u);
    a0 = madd(a[A00], c0, v);
    return madd(a0, t1, u);
  endfunction

  function automatic wide_t round_half_up(wide_t value);
    return (value + 128) >>> 8;
  endfunction

  function automatic logic signed [15:0] output_position(position_t position);
    return saturate16((wide_t'(position) + (wide_t'(1) <<< 23)) >>> 24);
  endfunction

  // Double precision holds the 48-bit positions exactly and evaluates the warp
  // to about 1e-10 screen units, far inside the bound being checked.
  function automatic real real_warp(logic [9:0][23:0] coef, real x, real y);
    real a [10];
    real u;
    real v;

    for (int k = 0; k < 10; k++)
      a[k] = real'(int'($signed(coef[k]))) / 128.0;
    u = x / 32768.0;
    v = y / 32768.0;
    return a[A00] + a[A10] * u + a[A01] * v
         + a[A20] * u * u + a[A11] * u * v + a[A02] * v * v
         + a[A30] * u * u * u + a[A21] * u * u * v + a[A12] * u * v * v + a[A03] * v * v * v;
  endfunction

  class stroke_model;

    int setup_multipliers;
    int interval;

    // MEMORIES
    logic [63:0] list_bank [LIST_ENTRIES];
    logic [31:0] font [FONT_WORDS];

    // LIVE SET
    logic [9:0][23:0] coef_x;
    logic [9:0][23:0] coef_y;
    logic [15:0][11:0] gain;
    logic [2:0] step_shift;
    logic [7:0] dwell;

    // RESULTS OF THE LAST LIST
    bit list_error;
    int chord_count;
    segment_t segments [$];
    chord_t chords [$];
    step_t stream [$];

    // LIST STATE
    local logic signed [15:0] point_x;
    local logic signed [15:0] point_y;
    local logic [11:0] pen_intensity;
    local logic signed [11:0] matrix [4];
    local int blank;

    local real worst_error;

    function new(int setup_multipliers = 2);
      this.setup_multipliers = setup_multipliers;
      interval = setup_interval(setup_multipliers);
      foreach (list_bank[i])
        list_bank[i] = entry_end();
      foreach (font[i])
        font[i] = 32'd0;
      reset_live_set();
    endfunction

    // Identity warp and zero gain at reset
    function void reset_live_set();
      coef_x = '0;
      coef_y = '0;
      coef_x[A10] = 24'h400000;
      coef_y[A01] = 24'h400000;
      gain = '0;
      step_shift = 3'd0;
      dwell = 8'd0;
    endfunction

    function void load_list(logic [63:0] entries [$]);
      foreach (list_bank[i])
        list_bank[i] = i < entries.size() ? entries[i] : entry_end();
    endfunction

    function real max_error_lsb();
      return worst_error;
    endfunction

    // Weighted coefficient sums of the error analysis, at most 2^16 screen
    // units (2^23 in register codes) for either input
    function bit warp_in_analysis();
      return slope_in_analysis(coef_x) && slope_in_analysis(coef_y);
    endfunction

    local function bit slope_in_analysis(logic [9:0][23:0] coef);
      longint a [10];
      longint sum_u;
      longint sum_v;
      for (int k = 0; k < 10; k++) begin
        a[k] = longint'($signed(coef[k]));
        if (a[k] < 0)
          a[k] = -a[k];
      end
      sum_u = a[A10] + 2 * a[A20] + a[A11] + 3 * a[A30] + 2 * a[A21] + a[A12];
      sum_v = a[A01] + a[A11] + 2 * a[A02] + a[A21] + 2 * a[A12] + 3 * a[A03];
      return sum_u <= 64'sd1 <<< 23 && sum_v <= 64'sd1 <<< 23;
    endfunction

    function void draw();
      segments.delete();
      chords.delete();
      stream.delete();
      worst_error = 0.0;
      read_list();
      foreach (segments[s])
        cut_segment(s);
      chord_count = chords.size();
      run_engine();
    endfunction

    // LIST ENTRIES TO SEGMENTS
    local function void add_blank(int cycles);
      blank = blank + cycles > BLANK_LIMIT ? BLANK_LIMIT : blank + cycles;
    endfunction

    local function void add_segment(logic signed [15:0] x, logic signed [15:0] y, logic [11:0] intensity);
      segment_t segment;

      if (x == point_x && y == point_y) begin
        add_blank(1);
      end else begin
        segment.x0 = point_x;
        segment.y0 = point_y;
        segment.x1 = x;
        segment.y1 = y;
        segment.intensity = intensity;
        segment.blank = blank;
        segments.push_back(segment);
        blank = 0;
      end
      point_x = x;
      point_y = y;
    endfunction

    local function void read_list();
      logic [63:0] entry;

      list_error = 1'b0;
      point_x = '0;
      point_y = '0;
      pen_intensity = '0;
      matrix = '{12'sd256, 12'sd0, 12'sd0, 12'sd256};
      blank = 0;

      for (int index = 0; index < LIST_ENTRIES; index++) begin
        entry = list_bank[index];
        case (entry[63:60])
          OP_END: return;
          OP_MOVE: add_segment(entry[31:16], entry[15:0], 12'd0);
          OP_DRAW: add_segment(entry[31:16], entry[15:0], pen_intensity);
          OP_ATTR: begin
            pen_intensity = entry[11:0];
            add_blank(1);
          end
          OP_MATRIX: begin
            matrix = '{entry[47:36], entry[35:24], entry[23:12], entry[11:0]};
            add_blank(1);
          end
          OP_CHAR: begin
            if (entry[7]) begin
              list_error = 1'b1;
              return;
            end
            draw_character(entry[6:0]);
          end
          OP_ARC: begin
            if (!draw_arc(entry[47:32], entry[25:16], entry[11:0])) begin
              list_error = 1'b1;
              return;
            end
          end
          default: begin
            list_error = 1'b1;
            return;
          end
        endcase
      end

      // Entry 511 was not END
      list_error = 1'b1;
    endfunction

    local function bit draw_arc(logic [15:0] radius, logic [9:0] start, logic [11:0] sweep_code);
      int sweep;
      int turn;
      int direction;
      int count;
      int advance;
      logic [9:0] angle;
      wide_t center_x;
      wide_t center_y;

      sweep = int'($signed(sweep_code));
      if (sweep > 1024 || sweep < -1024)
        return 1'b0;
      if (sweep == 0) begin
        add_blank(1);
        return 1'b1;
      end

      turn = sweep < 0 ? -sweep : sweep;
      direction = sweep < 0 ? -1 : 1;
      center_x = wide_t'(point_x) - arc_cos(radius, start);
      center_y = wide_t'(point_y) - arc_sin(radius, start);
      count = (turn + 7) / 8;
      for (int j = 1; j <= count; j++) begin
        advance = 8 * j < turn ? 8 * j : turn;
        angle = 10'(int'(start) + direction * advance);
        add_segment(saturate16(center_x + arc_cos(radius, angle)),
                    saturate16(center_y + arc_sin(radius, angle)),
                    pen_intensity);
      end
      return 1'b1;
    endfunction

    local function void draw_character(logic [6:0] code);
      logic [31:0] directory;
      logic [9:0] address;
      int count;
      logic [31:0] stroke;
      wide_t glyph_x;
      wide_t glyph_y;
      wide_t origin_x;
      wide_t origin_y;
      logic signed [15:0] x;
      logic signed [15:0] y;

      directory = font[10'(code)];
      count = int'(directory[15:10]);
      origin_x = wide_t'(point_x);
      origin_y = wide_t'(point_y);
      add_blank(CHAR_BLANK);

      for (int k = 0; k < count; k++) begin
        address = directory[9:0] + 10'(k);
        stroke = font[address];
        glyph_x = wide_t'($signed(stroke[7:0]));
        glyph_y = wide_t'($signed(stroke[15:8]));
        x = saturate16(origin_x + ((matrix[0] * glyph_x + matrix[1] * glyph_y + 128) >>> 8));
        y = saturate16(origin_y + ((matrix[2] * glyph_x + matrix[3] * glyph_y + 128) >>> 8));
        add_segment(x, y, stroke[16] ? pen_intensity : 12'd0);
      end
    endfunction

    // SEGMENTS TO CHORDS
    local function void cut_segment(int index);
      segment_t segment;
      wide_t dx;
      wide_t dy;
      wide_t steps;
      wide_t hx;
      wide_t hy;
      wide_t origin_x;
      wide_t origin_y;
      int count;

      segment = segments[index];
      dx = wide_t'(segment.x1) - wide_t'(segment.x0);
      dy = wide_t'(segment.y1) - wide_t'(segment.y0);
      steps = (maximum(magnitude(dx), magnitude(dy)) + (wide_t'(1) <<< step_shift) - 1) >>> step_shift;
      hx = (dx <<< 24) / steps;
      hy = (dy <<< 24) / steps;

      for (int m = 0; CHORD_STEPS * m < steps; m++) begin
        count = int'(minimum(wide_t'(CHORD_STEPS), steps - CHORD_STEPS * m));
        origin_x = (wide_t'(segment.x0) <<< 24) + CHORD_STEPS * m * hx;
        origin_y = (wide_t'(segment.y0) <<< 24) + CHORD_STEPS * m * hy;
        chords.push_back(setup_chord(index, m, int'(steps), count, origin_x, origin_y, hx, hy));
      end
    endfunction

    local function chord_t setup_chord(int index, int m, int steps, int count,
                                       wide_t origin_x, wide_t origin_y, wide_t hx, wide_t hy);
      chord_t chord;
      wide_t fx [4];
      wide_t fy [4];

      for (int k = 0; k < 4; k++) begin
        fx[k] = evaluate_warp(coef_x, origin_x + k * hx, origin_y + k * hy);
        fy[k] = evaluate_warp(coef_y, origin_x + k * hx, origin_y + k * hy);
      end

      chord.p_x = position_t'(round_half_up(fx[0]));
      chord.d1_x = position_t'(round_half_up(fx[1] - fx[0]));
      chord.d2_x = position_t'(round_half_up(fx[2] - 2 * fx[1] + fx[0]));
      chord.d3_x = position_t'(round_half_up(fx[3] - 3 * fx[2] + 3 * fx[1] - fx[0]));
      chord.p_y = position_t'(round_half_up(fy[0]));
      chord.d1_y = position_t'(round_half_up(fy[1] - fy[0]));
      chord.d2_y = position_t'(round_half_up(fy[2] - 2 * fy[1] + fy[0]));
      chord.d3_y = position_t'(round_half_up(fy[3] - 3 * fy[2] + 3 * fy[1] - fy[0]));

      chord.steps = count;
      chord.blank = m == 0 ? segments[index].blank : 0;
      chord.segment_intensity = segments[index].intensity;
      chord.segment = index;
      chord.first_step = CHORD_STEPS * m;
      chord.segment_steps = steps;
      set_intensity(chord);
      return chord;
    endfunction

    local function void set_intensity(ref chord_t chord);
      wide_t ax;
      wide_t ay;
      wide_t length;
      wide_t index;

      ax = magnitude(wide_t'(chord.d1_x));
      ay = magnitude(wide_t'(chord.d1_y));
      length = maximum(ax, ay) + (minimum(ax, ay) >>> 1);
      index = minimum(15, length >>> (int'(step_shift) + 21));
      chord.lit = 12'(minimum(4095, (wide_t'(chord.segment_intensity) * wide_t'(gain[index])) >>> 10));
      chord.dwell = 12'((wide_t'(chord.lit) * wide_t'(dwell)) >>> 8);
    endfunction

    // STEP ENGINE
    local function void push_step(position_t x, position_t y, logic [11:0] intensity);
      step_t step;

      step.x = output_position(x);
      step.y = output_position(y);
      step.intensity = intensity;
      stream.push_back(step);
    endfunction

    local function void run_engine();
      position_t p_x;
      position_t d1_x;
      position_t d2_x;
      position_t d3_x;
      position_t p_y;
      position_t d1_y;
      position_t d2_y;
      position_t d3_y;

      foreach (chords[c]) begin
        if (c > 0)
          repeat (chords[c].blank)
            push_step(p_x, p_y, 12'd0);

        p_x = chords[c].p_x;
        d1_x = chords[c].d1_x;
        d2_x = chords[c].d2_x;
        d3_x = chords[c].d3_x;
        p_y = chords[c].p_y;
        d1_y = chords[c].d1_y;
        d2_y = chords[c].d2_y;
        d3_y = chords[c].d3_y;

        for (int k = 1; k <= chords[c].steps; k++) begin
          p_x = p_x + d1_x;
          d1_x = d1_x + d2_x;
          d2_x = d2_x + d3_x;
          p_y = p_y + d1_y;
          d1_y = d1_y + d2_y;
          d2_y = d2_y + d3_y;
          push_step(p_x, p_y, chords[c].lit);
          check_step(chords[c], k, p_x, p_y);
        end

        repeat (interval - chords[c].steps)
          push_step(p_x, p_y, chords[c].dwell);
      end
    endfunction

    // REAL ARITHMETIC CHECK
    local function void check_step(chord_t chord, int k, position_t p_x, position_t p_y);
      segment_t segment;
      real fraction;
      real x;
      real y;
      real error_x;
      real error_y;

      segment = segments[chord.segment];
      fraction = real'(chord.first_step + k) / real'(chord.segment_steps);
      x = real'(int'(segment.x0)) + fraction * real'(int'(segment.x1) - int'(segment.x0));
      y = real'(int'(segment.y0)) + fraction * real'(int'(segment.y1) - int'(segment.y0));
      error_x = real'(longint'(p_x)) / 16777216.0 - real_warp(coef_x, x, y);
      error_y = real'(longint'(p_y)) / 16777216.0 - real_warp(coef_y, x, y);
      if (error_x < 0.0)
        error_x = -error_x;
      if (error_y < 0.0)
        error_y = -error_y;
      if (error_x > worst_error)
        worst_error = error_x;
      if (error_y > worst_error)
        worst_error = error_y;
    endfunction

  endclass

endpackage
