// Output monitor and scoreboard: every valid cycle of a frame against the model's stream.
class dac_monitor;

  localparam int ABORT_LIMIT = 8;      // valid cycles after an aborting frame start
  localparam int RESET_LIMIT = 3;      // edges in reset before dac_valid must be low
  localparam int MESSAGE_LIMIT = 20;

  typedef enum int {IDLE, WAITING, DRAWING, CUTTING} state_t;

  virtual tb_stroke_if vif;

  // ARMED EXPECTATION
  step_t armed_stream [$];
  bit armed;
  bit armed_compare;

  // CURRENT FRAME
  state_t state;
  step_t expected [$];
  bit compare;
  step_t observed [$];
  int index;
  int cut_left;
  bit finished;
  bit aborted;
  longint first_cycle;
  longint last_cycle;
  realtime first_time;
  realtime last_time;

  // COUNTERS
  longint cycle;
  int frames;
  int errors;
  int messages;
  int reset_edges;
  bit frame_sync_before;

  function new(virtual tb_stroke_if vif);
    this.vif = vif;
    armed = 1'b0;
    armed_compare = 1'b0;
    state = IDLE;
    compare = 1'b0;
    index = 0;
    cut_left = 0;
    finished = 1'b0;
    aborted = 1'b0;
    first_cycle = 0;
    last_cycle = 0;
    first_time = 0;
    last_time = 0;
    cycle = 0;
    frames = 0;
    errors = 0;
    messages = 0;
    reset_edges = 0;
    frame_sync_before = 1'b0;
  endfunction

  function void fail(string message);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $error("monitor: frame %0d: %s", frames, message);
    else if (messages == MESSAGE_LIMIT)
      $error("monitor: further messages suppressed");
    messages++;
    vif.quiet = messages >= MESSAGE_LIMIT;
  endfunction

  // Expectation for the next frame start
  function void arm(step_t stream [$]);
    armed_stream = stream;
    armed = 1'b1;
    armed_compare = 1'b1;
  endfunction

  // Next frame start draws nothing
  function void arm_nothing();
    armed_stream.delete();
    armed = 1'b1;
    armed_compare = 1'b1;
  endfunction

  // Next frame start is recorded and compared by the caller
  function void arm_record();
    armed_stream.delete();
    armed = 1'b1;
    armed_compare = 1'b0;
  endfunction

  function void close_frame();
    if (state == WAITING)
      state = IDLE;
  endfunction

  static function string step_text(step_t step);
    return $sformatf("(%0d, %0d, %0d)", step.x, step.y, step.intensity);
  endfunction

  task run();
    fork
      forever begin
        @(posedge vif.clk_core);
        sample();
      end
    join_none
  endtask

  task wait_finished(int limit_cycles, output bit done);
    done = 1'b0;
    for (int k = 0; k < limit_cycles; k++) begin
      @(posedge vif.clk_core);
      if (finished) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  function void take_step();
    step_t actual;

    actual.x = vif.dac_x;
    actual.y = vif.dac_y;
    actual.intensity = vif.dac_intensity;
    observed.push_back(actual);
    last_cycle = cycle;
    last_time = $realtime;
    if (compare) begin
      if (index >= expected.size())
        fail($sformatf("step %0d %s beyond the %0d cycles of the model's stream", index, step_text(actual),
                       expected.size()));
      else if (actual !== expected[index])
        fail($sformatf("cycle %0d of the list at %0t: got %s, model %s", index, $realtime,
                       step_text(actual), step_text(expected[index])));
    end
    index++;
  endfunction

  // SCOREBOARD
  function void sample();
    cycle++;

    if (!vif.rst_core_n) begin
      reset_edges++;
      if (reset_edges > RESET_LIMIT)
        vif.outputs_known = 1'b1;
    end else begin
      reset_edges = 0;
    end

    // Nothing is judged before the first reset has acted
    if (!vif.outputs_known)
      return;

    // A core reset cuts the list
    if (!vif.rst_core_n && reset_edges == 1) begin
      if (state == DRAWING) begin
        state = CUTTING;
        cut_left = RESET_LIMIT;
        aborted = 1'b1;
      end else if (state == WAITING) begin
        state = IDLE;
        finished = 1'b1;
        aborted = 1'b1;
      end
    end

    // Frame start
    if (vif.rst_core_n && vif.frame_sync === 1'b1 && !frame_sync_before) begin
      frames++;
      if (state == DRAWING) begin
        state = CUTTING;
        cut_left = ABORT_LIMIT;
        aborted = 1'b1;
      end else if (state == WAITING && compare && expected.size() > 0) begin
        state = IDLE;
        finished = 1'b1;
        aborted = 1'b1;
      end else begin
        if (armed)
          expected = armed_stream;
        else
          expected.delete();
        compare = armed ? armed_compare : 1'b1;
        armed = 1'b0;
        observed.delete();
        index = 0;
        finished = 1'b0;
        aborted = 1'b0;
        state = WAITING;
      end
    end
    frame_sync_before = vif.frame_sync === 1'b1;

    case (state)
      IDLE: begin
        if (vif.dac_valid === 1'b1)
          fail($sformatf("step (%0d, %0d, %0d) outside a list at %0t", vif.dac_x, vif.dac_y,
                         vif.dac_intensity, $realtime));
      end
      WAITING: begin
        if (vif.dac_valid === 1'b1) begin
          if (compare && expected.size() == 0)
            fail($sformatf("step at %0t in a frame that draws nothing", $realtime));
          state = DRAWING;
          first_cycle = cycle;
          first_time = $realtime;
          take_step();
        end
      end
      DRAWING: begin
        if (vif.dac_valid === 1'b1) begin
          take_step();
        end else begin
          state = IDLE;
          finished = 1'b1;
          if (compare && index != expected.size())
            fail($sformatf("dac_valid fell at %0t after %0d of %0d cycles", $realtime, index,
                           expected.size()));
        end
      end
      CUTTING: begin
        if (vif.dac_valid === 1'b1) begin
          if (cut_left == 0)
            fail($sformatf("dac_valid still high at %0t after an abort or reset", $realtime));
          else
            take_step();
          cut_left--;
        end else begin
          state = IDLE;
          finished = 1'b1;
        end
      end
      default: ;
    endcase

    if (vif.outputs_known && !vif.rst_core_n && reset_edges > RESET_LIMIT && vif.dac_valid !== 1'b0)
      fail($sformatf("dac_valid not low in reset at %0t", $realtime));

    vif.expected_word = index < expected.size() ? expected[index] : '0;
    vif.model_check = compare && state != IDLE && index < expected.size();
  endfunction

endclass
