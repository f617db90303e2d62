// Limits, figures and messages shared by the C0 bound checkers
package rqc_c0_bounds_pkg;

  localparam int unsigned WAITING_MISS_LIMIT = 448;
  localparam int unsigned FILL_READ_LIMIT    = 2;
  localparam int unsigned UPDATE_LIMIT       = 7;
  localparam int unsigned FILL_WRITE_LIMIT   = 6;
  localparam int unsigned REPLAY_LIMIT       = 5;

  // The grant's own wait limits, after which an update or a fill write may pass an aged step
  localparam int unsigned UPDATE_AGE = 5;
  localparam int unsigned FILL_AGE   = 3;

  // At most this many messages are printed for each figure, and the rest only counted
  localparam int unsigned MESSAGE_LIMIT = 5;

  typedef struct {
    int unsigned worst;
    int unsigned events;
    int unsigned failures;
  } figure_t;

  figure_t waiting_miss;
  figure_t miss_order;
  figure_t fill_read;
  figure_t update_wait;
  figure_t fill_write_wait;
  figure_t replay_wait;
  figure_t step_after_loss;
  figure_t step_after_replay;
  figure_t unknown_inputs;
  int unsigned step_update_passes;
  bit          wait_check_bound;
  bit          reported;

  function automatic void fail(ref figure_t figure, input longint unsigned cycle, input string text);
    figure.failures++;
    if (figure.failures <= MESSAGE_LIMIT) $error("rqc_c0_bounds: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned failures();
    return waiting_miss.failures + miss_order.failures + fill_read.failures + update_wait.failures
         + fill_write_wait.failures + replay_wait.failures + step_after_loss.failures + step_after_replay.failures
         + unknown_inputs.failures;
  endfunction

  // One line for the run, printed by whichever checker ends first
  function automatic void report();
    string queue_part;
    if (reported) return;
    reported = 1'b1;
    if (wait_check_bound)
      queue_part = $sformatf("waiting miss %0d/%0d (%0d ways taken), miss order %0d late (%0d ways taken), fill read %0d/%0d (%0d reads)",
                             waiting_miss.worst, WAITING_MISS_LIMIT, waiting_miss.events, miss_order.failures,
                             miss_order.events, fill_read.worst, FILL_READ_LIMIT, fill_read.events);
    else
      queue_part = "waiting miss and fill read not bound";
    $display("rqc_c0_bounds: worst/limit (events): %s, update %0d/%0d (%0d waits), fill write %0d/%0d (%0d waits), replay %0d/%0d (%0d waits), lost step %0d passed by an update (%0d checks), lost step after a replay %0d passed by an update (%0d checks); %0d passes at an age limit, %0d failures",
             queue_part, update_wait.worst, UPDATE_LIMIT, update_wait.events, fill_write_wait.worst, FILL_WRITE_LIMIT,
             fill_write_wait.events, replay_wait.worst, REPLAY_LIMIT, replay_wait.events, step_after_loss.failures,
             step_after_loss.events, step_after_replay.failures, step_after_replay.events, step_update_passes, failures());
  endfunction

endpackage
