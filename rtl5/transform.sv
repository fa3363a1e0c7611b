// Transform: turns list entries into segments, cutting arcs and drawing characters from the font.
module transform (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // FRAME CONTROL
  input  logic               list_start,
  input  logic               abort,

  // ENTRY STREAM
  input  logic               entry_valid,
  output logic               entry_ready,
  output logic               entry_take_possible,   // high in every cycle that takes an entry
  // No entry uses bits 59:48.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        entry_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               entry_last,

  // HOST PORT TO THE FONT
  input  logic               host_request,
  input  logic               host_write,
  input  logic [9:0]         host_address,
  input  logic [31:0]        host_wdata,
  output logic               host_done,
  output logic [31:0]        host_rdata,

  // SEGMENT STREAM
  output logic               segment_valid,
  input  logic               segment_ready,
  output logic signed [15:0] segment_x0,
  output logic signed [15:0] segment_y0,
  output logic signed [15:0] segment_x1,
  output logic signed [15:0] segment_y1,
  output logic [11:0]        segment_intensity,
  output logic [15:0]        segment_blank,
  output logic               segment_end,

  // LIST END
  output logic               stop,
  output logic               set_list_error
);

  localparam int QUEUE_DEPTH = 6;
  localparam logic [15:0] BLANK_LIMIT = 16'hffff;
  localparam logic [11:0] MATRIX_ONE = 12'sd256;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_MOVE = 4'd1;
  localparam logic [3:0] OP_DRAW = 4'd2;
  localparam logic [3:0] OP_ATTR = 4'd3;
  localparam logic [3:0] OP_MATRIX = 4'd4;
  localparam logic [3:0] OP_CHAR = 4'd5;
  localparam logic [3:0] OP_ARC = 4'd6;

  // Items travel in list order through the pipeline: decode, three stages
  // matching the font SRAM latency, and the final stage that holds the
  // current point, intensity and blank count.
  typedef enum logic [2:0] {
    ITEM_POINT,
    ITEM_ATTR,
    ITEM_MATRIX,
    ITEM_CHAR,
    ITEM_STROKE,
    ITEM_ARC,
    ITEM_NULL,
    ITEM_END
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic        lit;                       // drawn at the current intensity
    logic        first;                     // first chord of an arc, or an arc start
    logic        bank;                      // font SRAM of a stroke
    logic [47:0] payload;                   // point, intensity, matrix or blank count
  } item_t;

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_ENTRY,
    DECODE_DIRECTORY,
    DECODE_STROKES,
    DECODE_ARC,
    DECODE_TAIL
  } decode_state_t;

  // ENTRY FIELDS
  logic [3:0]         opcode;
  logic [15:0]        arc_radius;
  logic [9:0]         arc_start;
  logic signed [11:0] arc_sweep;
  logic [11:0]        sweep_magnitude;
  logic               sweep_illegal;
  logic               arc_empty;
  logic [7:0]         empty_blank;

  assign opcode = entry_data[63:60];
  assign arc_radius = entry_data[47:32];
  assign arc_start = entry_data[25:16];
  assign arc_sweep = entry_data[11:0];
  assign sweep_magnitude = arc_sweep[11] ? 12'(-arc_sweep) : arc_sweep;
  assign sweep_illegal = sweep_magnitude > 12'd1024;

  // An arc of radius 0 drops every chord, so it goes as one null item that
  // charges its ceil(|sweep| / 8) blank cycles at once. Its chords behind a
  // start item would fall a cycle behind the step stream for every such arc.
  assign arc_empty = sweep_magnitude == 12'd0 || arc_radius == 16'd0;
  assign empty_blank = sweep_magnitude == 12'd0 ? 8'd1 : 8'((sweep_magnitude + 12'd7) >> 3);

  // DECODE STATE
  decode_state_t decode_state;
  decode_state_t next_state;
  logic [1:0]    directory_wait;
  logic [9:0]    stroke_address;
  logic [5:0]    stroke_remaining;
  logic [11:0]   arc_advance;
  logic [2:0]    credits;
  logic          credit;
  logic [15:0]   directory;

  assign credit = credits != 3'd0;

  // CHORD ANGLE
  logic [11:0] chord_advance;
  logic [9:0]  chord_travel;
  logic        last_chord;
  logic [9:0]  chord_angle;

  // In the entry state the angle is the arc's start angle itself.
  assign chord_advance = decode_state == DECODE_ARC ? arc_advance : 12'd0;
  assign last_chord = chord_advance >= sweep_magnitude;
  assign chord_travel = last_chord ? sweep_magnitude[9:0] : chord_advance[9:0];
  assign chord_angle = arc_sweep[11] ? arc_start - chord_travel : arc_start + chord_travel;

  // DECODE
  // Items that can give a segment or the end marker claim a place in the
  // segment queue when they are issued. Six places cover the four stages and
  // the cycle a segment spends in the queue, so segments and dropped items
  // both flow at one a cycle while the queue is being emptied.
  // A null item carries its blank count in the low payload bits. An arc
  // begins with a start item (ITEM_NULL with first set and no blank cycle)
  // that takes the start angle through the arc offsets and needs no credit.
  // The chords follow from the arc state.
  logic  issue;
  logic  claim;
  item_t issue_item;
  logic  take_entry;
  logic  end_list;
  logic  list_error;
  logic  directory_read;
  logic  stroke_read;
  logic  arc_chord;
  logic  arc_begin;

  always_comb begin
    issue = 1'b0;
    claim = 1'b0;
    issue_item.kind = ITEM_NULL;
    issue_item.lit = 1'b0;
    issue_item.first = 1'b0;
    issue_item.bank = stroke_address[9];
    issue_item.payload = entry_data[47:0];
    take_entry = 1'b0;
    end_list = 1'b0;
    list_error = 1'b0;
    directory_read = 1'b0;
    stroke_read = 1'b0;
    arc_chord = 1'b0;
    arc_begin = 1'b0;
    next_state = decode_state;

    case (decode_state)
      DECODE_ENTRY: begin
        if (entry_valid) begin
          case (opcode)
            OP_END: begin
              claim = 1'b1;
              issue_item.kind = ITEM_END;
              end_list = 1'b1;
            end
            OP_MOVE, OP_DRAW: begin
              claim = 1'b1;
              issue_item.kind = ITEM_POINT;
              issue_item.lit = opcode == OP_DRAW;
            end
            OP_ATTR: begin
              issue_item.kind = ITEM_ATTR;
            end
            OP_MATRIX: begin
              issue_item.kind = ITEM_MATRIX;
            end
            OP_CHAR: begin
              if (entry_data[7]) begin
                claim = 1'b1;
                issue_item.kind = ITEM_END;
                end_list = 1'b1;
                list_error = 1'b1;
              end else begin
                issue_item.kind = ITEM_CHAR;
                directory_read = 1'b1;
              end
            end
            OP_ARC: begin
              if (sweep_illegal) begin
                claim = 1'b1;
                issue_item.kind = ITEM_END;
                end_list = 1'b1;
                list_error = 1'b1;
              end else if (arc_empty) begin
                issue_item.kind = ITEM_NULL;
                issue_item.payload[15:0] = 16'(empty_blank);
              end else begin
                issue_item.kind = ITEM_NULL;
                issue_item.first = 1'b1;
                issue_item.payload[15:0] = '0;
                arc_begin = 1'b1;
              end
            end
            default: begin
              claim = 1'b1;
              issue_item.kind = ITEM_END;
              end_list = 1'b1;
              list_error = 1'b1;
            end
          endcase

          issue = credit || !claim;
          take_entry = issue && !directory_read && !arc_begin;
          if (directory_read) begin
            next_state = DECODE_DIRECTORY;
          end else if (arc_begin) begin
            next_state = DECODE_ARC;
          end
        end
      end

      DECODE_DIRECTORY: begin
        if (directory_wait == 2'd0) begin
          take_entry = directory[15:10] == 6'd0;
          next_state = DECODE_STROKES;
        end
      end

      DECODE_STROKES: begin
        claim = 1'b1;
        issue_item.kind = ITEM_STROKE;
        issue = credit;
        stroke_read = credit;
        take_entry = credit && stroke_remaining == 6'd1;
      end

      DECODE_ARC: begin
        claim = 1'b1;
        issue_item.kind = ITEM_ARC;
        issue_item.lit = 1'b1;
        issue_item.first = arc_advance == 12'd8;
        arc_chord = 1'b1;
        issue = credit;
        take_entry = credit && last_chord;
      end

      DECODE_TAIL: begin
        claim = 1'b1;
        issue_item.kind = ITEM_END;
        issue = credit;
        end_list = 1'b1;
        list_error = 1'b1;
      end

      default: begin
      end
    endcase

    if (take_entry) begin
      next_state = entry_last ? DECODE_TAIL : DECODE_ENTRY;
    end
    if (end_list && issue) begin
      next_state = DECODE_IDLE;
    end
  end

  assign entry_ready = take_entry;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      decode_state <= DECODE_IDLE;
    end else if (list_start) begin
      decode_state <= DECODE_ENTRY;
    end else begin
      decode_state <= next_state;
    end
  end

  // DECODE CLOCK
  // An item can issue only in these cycles: with a credit, or in the entry
  // state with an entry whose opcode may need none. The decode registers and
  // the first item stage load in them alone, and the gate enable avoids the
  // opcode's full decode.
  logic item_load;
  logic decode_clk;

  assign item_load = decode_state == DECODE_ENTRY
                     ? entry_valid && (credit || (opcode >= OP_ATTR && opcode <= OP_ARC))
                     : credit && decode_state != DECODE_IDLE && decode_state != DECODE_DIRECTORY;

  assign entry_take_possible = item_load || (decode_state == DECODE_DIRECTORY && directory_wait == 2'd0);

  clock_gate u_cg_decode (
    .clk         (clk),
    .enable      (item_load || decode_state == DECODE_DIRECTORY || rst),
    .test_enable (scan_en),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      directory_wait <= '0;
      stroke_address <= '0;
      stroke_remaining <= '0;
      arc_advance <= '0;
    end else begin
      if (directory_read) begin
        directory_wait <= 2'd2;
      end else if (directory_wait != 2'd0) begin
        directory_wait <= directory_wait - 2'd1;
      end

      // One enable and a choice, since exclusive else-if arms put an x into the
      // equivalence reference.
      if ((decode_state == DECODE_DIRECTORY && directory_wait == 2'd0) || stroke_read) begin
        stroke_address <= stroke_read ? stroke_address + 10'd1 : directory[9:0];
        stroke_remaining <= stroke_read ? stroke_remaining - 6'd1 : directory[15:10];
      end

      if (arc_begin || (arc_chord && issue)) begin
        arc_advance <= chord_advance + 12'd8;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b0;
      set_list_error <= 1'b0;
    end else begin
      stop <= end_list && issue;
      set_list_error <= list_error && issue;
    end
  end

  // FONT SRAMS
  // The transform has priority; a host access waits for a cycle in which
  // its SRAM is free and then completes like any other access.
  logic        font0_busy;
  logic        font1_busy;
  logic [8:0]  transform_address;
  logic        host_wanted;
  logic        host_pending;
  logic        host_grant;
  logic        host_bank;
  logic        font0_request;
  logic        font1_request;
  logic [8:0]  font0_address;
  logic [8:0]  font1_address;
  logic [31:0] font0_data;
  logic [31:0] font1_data;

  assign font0_busy = directory_read || (stroke_read && !stroke_address[9]);
  assign font1_busy = stroke_read && stroke_address[9];
  assign transform_address = directory_read ? {2'b00, entry_data[6:0]} : stroke_address[8:0];

  assign host_bank = host_address[9];
  assign host_wanted = host_request || host_pending;
  assign host_grant = host_wanted && !(host_bank ? font1_busy : font0_busy);

  assign font0_request = font0_busy || (host_grant && !host_bank);
  assign font1_request = font1_busy || (host_grant && host_bank);
  assign font0_address = font0_busy ? transform_address : host_address[8:0];
  assign font1_address = font1_busy ? transform_address : host_address[8:0];

  // A transform read needs an item load, so the request gates open on that
  // or on a host access.
  logic font_possible;

  assign font_possible = item_load || host_wanted;

  sram_512x32 u_font0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (font0_request),
    .request_possible (font_possible),
    .write            (host_grant && !host_bank && host_write),
    .address          (font0_address),
    .write_data       (host_wdata),
    .read_data        (font0_data)
  );

  sram_512x32 u_font1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (font1_request),
    .request_possible (font_possible),
    .write            (host_grant && host_bank && host_write),
    .address          (font1_address),
    .write_data       (host_wdata),
    .read_data        (font1_data)
  );

  assign directory = font0_data[15:0];

  // HOST ACCESS
  logic       host_write_done;
  logic [2:0] host_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_write_done <= 1'b0;
      host_read_pending <= '0;
    end else begin
      host_pending <= host_wanted && !host_grant;
      host_write_done <= host_grant && host_write;
      host_read_pending <= {host_read_pending[1:0], host_grant && !host_write};
    end
  end

  // The host address holds until done, so it still selects the SRAM.
  assign host_done = host_write_done || host_read_pending[2];
  assign host_rdata = host_bank ? font1_data : font0_data;

  // ITEM STAGES
  logic  item1_valid;
  logic  item2_valid;
  logic  item3_valid;
  item_t item1;
  item_t item2;
  item_t item3;
  logic  item2_clk;
  logic  item3_clk;
  logic  operand_clk;

  // ARC OFFSETS
  logic signed [16:0] arc_cos;
  logic signed [16:0] arc_sin;

  arc_offsets u_arc (
    .angle_clk   (decode_clk),
    .table_clk   (item2_clk),
    .product_clk (item3_clk),
    .radius      (arc_radius),
    .angle       (chord_angle),
    .cosine      (arc_cos),
    .sine        (arc_sin)
  );

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      item1_valid <= 1'b0;
      item2_valid <= 1'b0;
      item3_valid <= 1'b0;
    end else begin
      item1_valid <= issue;
      item2_valid <= item1_valid;
      item3_valid <= item2_valid;
    end
  end

  // Each stage and its arc values load only behind a valid item.
  clock_gate u_cg_item2 (
    .clk         (clk),
    .enable      (item1_valid),
    .test_enable (scan_en),
    .gclk        (item2_clk)
  );

  clock_gate u_cg_item3 (
    .clk         (clk),
    .enable      (item2_valid),
    .test_enable (scan_en),
    .gclk        (item3_clk)
  );

  always_ff @(posedge decode_clk) begin
    item1 <= issue_item;
  end

  always_ff @(posedge item2_clk) begin
    item2 <= item1;
  end

  always_ff @(posedge item3_clk) begin
    item3 <= item2;
  end

  // FONT MATRIX
  // MATRIX loads in the stage where strokes are multiplied, so every stroke
  // takes the matrix of its own place in the list.
  logic signed [11:0] matrix_00;
  logic signed [11:0] matrix_01;
  logic signed [11:0] matrix_10;
  logic signed [11:0] matrix_11;

  logic matrix_clk;

  clock_gate u_cg_matrix (
    .clk         (clk),
    .enable      (rst || list_start || (item3_valid && item3.kind == ITEM_MATRIX)),
    .test_enable (scan_en),
    .gclk        (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (rst || list_start) begin
      matrix_00 <= MATRIX_ONE;
      matrix_01 <= '0;
      matrix_10 <= '0;
      matrix_11 <= MATRIX_ONE;
    end else begin
      matrix_00 <= item3.payload[47:36];
      matrix_01 <= item3.payload[35:24];
      matrix_10 <= item3.payload[23:12];
      matrix_11 <= item3.payload[11:0];
    end
  end

  // STROKE OFFSETS
  logic [16:0]        stroke_word;
  logic signed [7:0]  glyph_x;
  logic signed [7:0]  glyph_y;
  logic signed [20:0] stroke_sum_x;
  logic signed [20:0] stroke_sum_y;
  logic signed [12:0] stroke_x;
  logic signed [12:0] stroke_y;

  assign stroke_word = item3.bank ? font1_data[16:0] : font0_data[16:0];
  assign glyph_x = stroke_word[7:0];
  assign glyph_y = stroke_word[15:8];
  assign stroke_sum_x = matrix_00 * glyph_x + matrix_01 * glyph_y + 21'sd128;
  assign stroke_sum_y = matrix_10 * glyph_x + matrix_11 * glyph_y + 21'sd128;
  assign stroke_x = 13'(stroke_sum_x >>> 8);
  assign stroke_y = 13'(stroke_sum_y >>> 8);

  // FINAL STAGE OPERANDS
  logic               item4_valid;
  item_kind_t         item4_kind;
  logic               item4_lit;
  logic               item4_first;
  logic signed [17:0] delta_x;
  logic signed [17:0] delta_y;
  logic signed [16:0] arc_start_x;
  logic signed [16:0] arc_start_y;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      item4_valid <= 1'b0;
    end else begin
      item4_valid <= item3_valid;
    end
  end

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (item3_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    item4_kind <= item3.kind;
    item4_first <= item3.first;
    case (item3.kind)
      ITEM_STROKE: begin
        item4_lit <= stroke_word[16];
        delta_x <= 18'(stroke_x);
        delta_y <= 18'(stroke_y);
      end
      ITEM_ARC: begin
        item4_lit <= item3.lit;
        delta_x <= item3.first ? 18'(arc_cos) - 18'(arc_start_x) : 18'(arc_cos);
        delta_y <= item3.first ? 18'(arc_sin) - 18'(arc_start_y) : 18'(arc_sin);
      end
      default: begin
        item4_lit <= item3.lit;
        delta_x <= 18'($signed(item3.payload[31:16]));
        delta_y <= 18'($signed(item3.payload[15:0]));
      end
    endcase
  end

  // ARC START
  // Loaded only by an arc's start item, which reaches this stage at least one
  // cycle ahead of the arc's first chord. It needs no reset, because every
  // arc loads it before its first chord reads it.
  logic arc_start_clk;

  clock_gate u_cg_arc_start (
    .clk         (clk),
    .enable      (item3_valid && item3.kind == ITEM_NULL && item3.first),
    .test_enable (scan_en),
    .gclk        (arc_start_clk)
  );

  always_ff @(posedge arc_start_clk) begin
    arc_start_x <= arc_cos;
    arc_start_y <= arc_sin;
  end

  // FINAL STAGE
  // The end point is origin + delta: the point itself for MOVE and DRAW, the
  // character origin plus the stroke offset, or the arc centre plus the chord
  // offset. The first chord of an arc comes with the offset from the arc's
  // start and is added to the current point, while the centre is formed
  // beside it for the chords that follow.
  logic signed [15:0] point_x;
  logic signed [15:0] point_y;
  logic [11:0]        intensity;
  logic [15:0]        blank;
  logic signed [17:0] base_x;
  logic signed [17:0] base_y;
  logic signed [17:0] centre_x;
  logic signed [17:0] centre_y;
  logic signed [17:0] origin_x;
  logic signed [17:0] origin_y;
  logic signed [18:0] end_sum_x;
  logic signed [18:0] end_sum_y;
  logic signed [15:0] end_x;
  logic signed [15:0] end_y;
  logic               segment_item;
  logic               emit;
  logic               drop;
  logic               blank_one;
  logic               blank_null;
  logic               blank_char;
  logic [16:0]        blank_sum;
  logic [15:0]        blank_next;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  assign centre_x = 18'(point_x) - 18'(arc_start_x);
  assign centre_y = 18'(point_y) - 18'(arc_start_y);

  always_comb begin
    case (item4_kind)
      ITEM_POINT: begin
        origin_x = '0;
        origin_y = '0;
      end
      ITEM_ARC: begin
        origin_x = item4_first ? 18'(point_x) : base_x;
        origin_y = item4_first ? 18'(point_y) : base_y;
      end
      default: begin
        origin_x = base_x;
        origin_y = base_y;
      end
    endcase
  end

  assign end_sum_x = 19'(origin_x) + 19'(delta_x);
  assign end_sum_y = 19'(origin_y) + 19'(delta_y);
  assign end_x = saturate(end_sum_x);
  assign end_y = saturate(end_sum_y);

  assign segment_item = item4_valid && (item4_kind == ITEM_POINT || item4_kind == ITEM_STROKE
                                        || item4_kind == ITEM_ARC);
  assign emit = segment_item && (end_x != point_x || end_y != point_y);
  assign drop = segment_item && !emit;
  assign blank_one = drop || (item4_valid && (item4_kind == ITEM_ATTR || item4_kind == ITEM_MATRIX));
  assign blank_null = item4_valid && item4_kind == ITEM_NULL;
  assign blank_char = item4_valid && item4_kind == ITEM_CHAR;
  assign blank_sum = 17'(blank) + (blank_char ? 17'd8 : blank_null ? 17'(delta_y[7:0]) : 17'(blank_one));
  assign blank_next = blank_sum[16] ? BLANK_LIMIT : blank_sum[15:0];

  // The final stage registers change only behind a valid item, so their
  // gate opens on item4_valid and leaves the emit decision to the data path.
  logic final_clk;

  clock_gate u_cg_final (
    .clk         (clk),
    .enable      (rst || list_start || item4_valid),
    .test_enable (scan_en),
    .gclk        (final_clk)
  );

  always_ff @(posedge final_clk) begin
    if (rst || list_start) begin
      point_x <= '0;
      point_y <= '0;
      intensity <= '0;
      blank <= '0;
    end else begin
      if (emit) begin
        point_x <= end_x;
        point_y <= end_y;
      end
      if (item4_valid && item4_kind == ITEM_ATTR) begin
        intensity <= delta_y[11:0];
      end
      blank <= emit ? 16'd0 : blank_next;
    end
  end

  always_ff @(posedge final_clk) begin
    // One enable and a choice, since exclusive else-if arms put an x into the
    // equivalence reference.
    if (blank_char || (item4_valid && item4_kind == ITEM_ARC && item4_first)) begin
      base_x <= blank_char ? 18'(point_x) : centre_x;
      base_y <= blank_char ? 18'(point_y) : centre_y;
    end
  end

  // SEGMENT QUEUE
  logic [QUEUE_DEPTH-1:0]       queue_end;
  logic [QUEUE_DEPTH-1:0][15:0] queue_x;
  logic [QUEUE_DEPTH-1:0][15:0] queue_y;
  logic [QUEUE_DEPTH-1:0][11:0] queue_intensity;
  logic [QUEUE_DEPTH-1:0][15:0] queue_blank;
  logic [2:0]                   read_pointer;
  logic [2:0]                   write_pointer;
  logic [2:0]                   queue_count;
  logic                         push;
  logic                         pop;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign push = emit || (item4_valid && item4_kind == ITEM_END);
  assign pop = segment_valid && segment_ready;

  always_ff @(posedge clk) begin
    if (rst || abort || list_start) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
      credits <= credits - 3'(claim && issue) + 3'(drop) + 3'(pop);
    end
  end

  // A place can be written only behind a valid item, which opens its gate;
  // push itself waits for the end point compare and stays in the data path.
  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    logic place_clk;

    clock_gate u_cg_place (
      .clk         (clk),
      .enable      (item4_valid && write_pointer == 3'(place)),
      .test_enable (scan_en),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (push) begin
        queue_end[place] <= !emit;
        queue_x[place] <= end_x;
        queue_y[place] <= end_y;
        queue_intensity[place] <= item4_lit ? intensity : 12'd0;
        queue_blank[place] <= blank;
      end
    end
  end

  assign segment_valid = queue_count != 3'd0;

  // Every place is read at a constant index, and pointer values 6 and 7,
  // which are never reached, read the last place. An index past the end
  // would read x, which the equivalence check has to let match any value.
  always_comb begin
    segment_end = queue_end[QUEUE_DEPTH - 1];
    segment_x1 = queue_x[QUEUE_DEPTH - 1];
    segment_y1 = queue_y[QUEUE_DEPTH - 1];
    segment_intensity = queue_intensity[QUEUE_DEPTH - 1];
    segment_blank = queue_blank[QUEUE_DEPTH - 1];
    for (int place = 0; place < QUEUE_DEPTH - 1; place++) begin
      if (read_pointer == 3'(place)) begin
        segment_end = queue_end[place];
        segment_x1 = queue_x[place];
        segment_y1 = queue_y[place];
        segment_intensity = queue_intensity[place];
        segment_blank = queue_blank[place];
      end
    end
  end

  // A segment starts where the one before it ended, because a dropped
  // segment never moves the current point.
  logic start_clk;

  clock_gate u_cg_start (
    .clk         (clk),
    .enable      (rst || list_start || pop),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst || list_start) begin
      segment_x0 <= '0;
      segment_y0 <= '0;
    end else if (!segment_end) begin
      segment_x0 <= segment_x1;
      segment_y0 <= segment_y1;
    end
  end

  // CHECKS
  // The checks start at the first reset, so that a random start state before
  // it is never judged. Only they read this flag, and synthesis drops it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    push && !pop |-> queue_count < 3'(QUEUE_DEPTH));

  credit_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    claim && issue |-> credit);

  issue_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    issue |-> item_load);

  take_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    take_entry |-> entry_take_possible);

  font_covered: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    font0_request || font1_request |-> font_possible);

endmodule
