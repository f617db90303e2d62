`timescale 1ns / 1ps
// Reference model and scoreboard of the ray-query context cache
package rqc_ref_pkg;

  // The bench cannot read the design's parameters, so this must equal the default WAYS of rqc
  localparam int WAYS = 3;

  localparam int HANDLES = 2048;
  localparam int SET_COUNT = 64;
  localparam int TAGS_PER_SET = 32;
  localparam int STEP_TAGS = 32;
  localparam int QUEUE_ENTRIES = 32;
  localparam int MAX_FETCHES = 3;
  localparam int MAX_SP = 6;
  localparam int HIT_LATENCY_LIMIT = 7;

  // An update can wait behind the second cycle of a commit or an evicting init, and a
  // freed, evicted or filled way settles some cycles after the transfer that the bench
  // sees. Outcomes that depend on these edges are loose for this many cycles.
  localparam longint unsigned UPDATE_WINDOW = 8;
  localparam longint unsigned EVICT_SLACK = 4;
  localparam longint unsigned FILL_SLACK = 16;
  localparam int unsigned REQUEST_IDLE_SETTLED = 16;

  localparam logic [1:0] OP_INIT = 2'd0;
  localparam logic [1:0] OP_PROCEED = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_ABORT = 2'd3;

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_SENT = 3'd1;
  localparam logic [2:0] CODE_DONE = 3'd2;
  localparam logic [2:0] CODE_BUSY = 3'd3;

  localparam logic [31:0] DISTANCE_INFINITY = 32'h7f80_0000;
  localparam logic [23:0] PRIMITIVE_NONE = 24'hff_ffff;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTX_BASE_LO = 12'h004;
  localparam logic [11:0] REG_CTX_BASE_HI = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [31:0] BLOCK_ID = 32'h5251_4301;
  localparam int STATUS_UPD_ERR = 0;
  localparam int STATUS_EVICT_HIT = 1;
  localparam int STATUS_CORE_READY = 8;

  // Handle locations as the memory port shows them
  localparam int LOC_ABSENT = 0;
  localparam int LOC_RESIDENT = 1;
  localparam int LOC_EVICTING = 2;
  localparam int LOC_FILLING = 3;

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_INIT: return "init";
      OP_PROCEED: return "proceed";
      OP_COMMIT: return "commit";
      default: return "abort";
    endcase
  endfunction

  function automatic string code_name(logic [2:0] code);
    case (code)
      CODE_OK: return "ok";
      CODE_SENT: return "sent";
      CODE_DONE: return "done";
      CODE_BUSY: return "busy";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic int set_of(int handle);
    return handle % SET_COUNT;
  endfunction

  function automatic int bank_of(int handle);
    return handle % 4;
  endfunction

  function automatic int handle_of(int set, int tag);
    return tag * SET_COUNT + set;
  endfunction

  function automatic logic [39:0] context_address(logic [39:0] base, int handle);
    logic [39:0] offset;
    offset = 40'(handle) << 6;
    return base + offset;
  endfunction

  function automatic logic [63:0] step_command(logic [1:0] op, int handle, logic [4:0] tag, logic [31:0] root,
                                               logic [13:0] reserved);
    logic [63:0] command;
    command = '0;
    command[1:0] = op;
    command[12:2] = 11'(handle);
    command[17:13] = tag;
    command[31:18] = reserved;
    command[63:32] = root;
    return command;
  endfunction

  function automatic logic [255:0] stack_with_sp(logic [255:0] row, int sp);
    logic [255:0] result;
    result = row;
    result[250:248] = 3'(sp);
    result[255:251] = '0;
    return result;
  endfunction

  function automatic logic [383:0] update_word(logic [255:0] row, int handle, int way, int sp, int retire, int start,
                                               logic [107:0] reserved);
    logic [383:0] word;
    word = '0;
    word[255:0] = row;
    word[266:256] = 11'(handle);
    word[268:267] = 2'(way);
    word[271:269] = 3'(sp);
    word[273:272] = 2'(retire);
    word[275:274] = 2'(start);
    word[383:276] = reserved;
    return word;
  endfunction

  // Stack rows compare entry by entry, because an init leaves entries 1 to 5 undefined
  function automatic logic [255:0] entry_mask(logic [5:0] known);
    logic [255:0] mask;
    mask = '1;
    for (int entry = 0; entry < 6; entry++) begin
      if (!known[entry]) mask[32*entry +: 32] = '0;
    end
    return mask;
  endfunction

  // Architectural state of every handle
  class rqc_model;
    bit           live[HANDLES];
    logic [255:0] state_row[HANDLES];
    logic [255:0] stack_row[HANDLES];
    logic [5:0]   entry_known[HANDLES];
    int           fetch_count[HANDLES];
    bit           abort_pending[HANDLES];
    int           way[HANDLES];
    bit           update_error;

    function new();
      clear();
    endfunction

    function void clear();
      for (int handle = 0; handle < HANDLES; handle++) begin
        live[handle] = 0;
        state_row[handle] = '0;
        stack_row[handle] = '0;
        entry_known[handle] = '0;
        fetch_count[handle] = 0;
        abort_pending[handle] = 0;
        way[handle] = -1;
      end
      update_error = 0;
    endfunction

    function int sp(int handle);
      return int'(stack_row[handle][250:248]);
    endfunction

    function logic [31:0] distance(int handle);
      return stack_row[handle][223:192];
    endfunction

    function logic [23:0] primitive_index(int handle);
      return stack_row[handle][247:224];
    endfunction

    function bit pinned(int handle);
      return live[handle] && fetch_count[handle] > 0;
    endfunction

    static function logic [255:0] init_stack(logic [31:0] root);
      logic [255:0] row;
      row = '0;
      row[31:0] = root;
      row[223:192] = DISTANCE_INFINITY;
      row[247:224] = PRIMITIVE_NONE;
      row[250:248] = 3'd1;
      return row;
    endfunction

    function void init_context(int handle, logic [255:0] ray, logic [31:0] root);
      live[handle] = 1;
      state_row[handle] = ray;
      stack_row[handle] = init_stack(root);
      entry_known[handle] = 6'b000001;
      fetch_count[handle] = 0;
      abort_pending[handle] = 0;
      way[handle] = -1;
    endfunction

    // Distances are non-negative floats, so an unsigned compare orders them
    function void commit_hit(int handle, logic [31:0] hit_distance, logic [23:0] hit_primitive);
      if (hit_distance < stack_row[handle][223:192]) begin
        stack_row[handle][223:192] = hit_distance;
        stack_row[handle][247:224] = hit_primitive;
      end
    endfunction

    function bit update_applies(int handle, int named_way, int new_sp, int retire, int start);
      int count;
      count = fetch_count[handle];
      if (!live[handle] || count == 0) return 0;
      if (named_way != way[handle]) return 0;
      if (retire > count) return 0;
      if (count - retire + start > MAX_FETCHES) return 0;
      if (new_sp > MAX_SP) return 0;
      return 1;
    endfunction

    // Returns 1 when the update is applied; sets freed when it also frees the way
    function bit apply_update(int handle, int named_way, int new_sp, int retire, int start, logic [255:0] row,
                              output bit freed);
      freed = 0;
      if (!update_applies(handle, named_way, new_sp, retire, start)) begin
        update_error = 1;
        return 0;
      end
      stack_row[handle] = stack_with_sp(row, new_sp);
      entry_known[handle] = '1;
      fetch_count[handle] = fetch_count[handle] - retire + start;
      if (fetch_count[handle] == 0 && abort_pending[handle]) begin
        live[handle] = 0;
        abort_pending[handle] = 0;
        freed = 1;
      end
      return 1;
    endfunction

    function bit stack_matches(int handle, logic [255:0] row);
      logic [255:0] mask;
      mask = entry_mask(entry_known[handle]);
      return ((row ^ stack_row[handle]) & mask) == '0;
    endfunction

    // Undefined entries are taken from the first row the block shows, and must hold from then on
    function void learn_stack(int handle, logic [255:0] row);
      for (int entry = 0; entry < 6; entry++) begin
        if (!entry_known[handle][entry]) stack_row[handle][32*entry +: 32] = row[32*entry +: 32];
      end
      entry_known[handle] = '1;
    endfunction
  endclass

  // One accepted step and what may answer it
  class rqc_step;
    int unsigned     id;
    logic [1:0]      op;
    int              handle;
    logic [4:0]      tag;
    logic [255:0]    payload;
    logic [31:0]     root;
    longint unsigned accepted_cycle;
    longint unsigned order;

    bit              busy_allowed;
    bit              result_allowed;
    logic [2:0]      code;
    logic [31:0]     distance;
    logic [23:0]     primitive_index;

    // An init or abort that may be busy or not; its effect waits for its status
    bit              deferred;
    bit              transit_bound;
    bit              possibly_queued;
    bit              surely_queued;
    bit              allocating;

    // Context owed to the intersection unit
    logic [255:0]    context_state;
    bit              context_hit;
    string           situation;
    bit              answered;
    logic [2:0]      answer;
    bit              lookup_seen;

    function string describe();
      return $sformatf("%s handle 0x%03x tag %0d (step %0d, accepted in cycle %0d)", op_name(op), handle, tag, id,
                       accepted_cycle);
    endfunction
  endclass

  // Rows that an eviction may carry while steps of its handle are possibly queued
  class rqc_snapshot;
    int              handle;
    logic [255:0]    stack_row;
    logic [5:0]      entry_known;
    longint unsigned taken_cycle;
  endclass

  class rqc_scoreboard;
    rqc_model        model;
    longint unsigned cycle;
    int              errors;
    int              error_limit;
    logic [39:0]     core_base;

    // Where each handle is, as far as the memory port tells
    int              location[HANDLES];
    longint unsigned transit_until[HANDLES];
    bit              eviction_state_taken[HANDLES];
    // A way that an abort or an update frees counts as taken until the block has surely freed it
    bit              freed_way[HANDLES];
    longint unsigned freed_until[HANDLES];
    bit              freed_waits_status[HANDLES];
    longint unsigned last_update_cycle[HANDLES];
    bit              update_seen[HANDLES];
    int              updates_planned[HANDLES];
    int              outstanding_count[HANDLES];
    int              queued_count[HANDLES];
    int              surely_queued_count[HANDLES];
    bit              ambiguous[HANDLES];
    bit              ambiguous_init[HANDLES];
    bit              pinned_by_queued[HANDLES];
    longint unsigned pinned_cycle[HANDLES];
    longint unsigned filled_cycle[HANDLES];
    bit              evicted_during_ambiguity[HANDLES];
    bit              eviction_matched_new[HANDLES];
    bit              eviction_matched_old[HANDLES];
    logic [255:0]    eviction_stack_row[HANDLES];
    bit              eviction_stack_seen[HANDLES];
    longint unsigned last_ctx_ready_low;
    longint unsigned last_status_ready_low;
    int unsigned     request_idle_cycles;
    int              context_way_owner[SET_COUNT][WAYS];
    int              eviction_credit[SET_COUNT];
    int              expected_victim[SET_COUNT];

    // Victim choice, followed in a set only while its lookups come in a known order
    bit              victim_tracking;
    bit              set_exact[SET_COUNT];
    logic [2:0]      plru[SET_COUNT];
    int              way_owner[SET_COUNT][WAYS];
    int              victims_due[$];
    int unsigned     victims_checked;
    longint unsigned commit_answered_cycle[HANDLES];
    bit              commit_answered[HANDLES];

    rqc_step         outstanding[$];
    rqc_step         contexts_due[$];
    rqc_snapshot     snapshots[$];
    int              read_handles[$];
    int              beats_taken;
    longint unsigned step_order;

    // Intersection unit updates are only sent when a test asks for them
    bit              directed_updates;
    int              offered_step_handle;

    // Counters and figures
    int unsigned     steps_accepted;
    int unsigned     statuses_seen[4];
    int unsigned     contexts_seen;
    int unsigned     updates_applied;
    int unsigned     updates_dropped;
    int unsigned     evictions_done;
    int unsigned     fills_done;
    int unsigned     busy_loose_seen;
    int              worst_hit_latency;
    int unsigned     hits_timed;
    bit              latency_checked;

    // STATUS as the APB side shows it
    realtime         status_changed_at;

    function new();
      model = new();
      errors = 0;
      error_limit = 20;
      core_base = '0;
      directed_updates = 0;
      victim_tracking = 0;
      offered_step_handle = -1;
      latency_checked = 0;
      worst_hit_latency = 0;
      hits_timed = 0;
      steps_accepted = 0;
      contexts_seen = 0;
      updates_applied = 0;
      updates_dropped = 0;
      evictions_done = 0;
      fills_done = 0;
      busy_loose_seen = 0;
      for (int code = 0; code < 4; code++) statuses_seen[code] = 0;
      cycle = 0;
      step_order = 0;
      status_changed_at = 0;
      last_ctx_ready_low = 0;
      last_status_ready_low = 0;
      request_idle_cycles = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("[cycle %0d] ERROR: %s", cycle, message);
    endfunction

    // Core reset loses every context and every transfer in flight
    function void core_reset();
      model.clear();
      for (int handle = 0; handle < HANDLES; handle++) begin
        location[handle] = LOC_ABSENT;
        transit_until[handle] = 0;
        eviction_state_taken[handle] = 0;
        freed_way[handle] = 0;
        freed_until[handle] = 0;
        freed_waits_status[handle] = 0;
        last_update_cycle[handle] = 0;
        update_seen[handle] = 0;
        updates_planned[handle] = 0;
        outstanding_count[handle] = 0;
        queued_count[handle] = 0;
        surely_queued_count[handle] = 0;
        ambiguous[handle] = 0;
        ambiguous_init[handle] = 0;
        pinned_by_queued[handle] = 0;
        pinned_cycle[handle] = 0;
        filled_cycle[handle] = 0;
        evicted_during_ambiguity[handle] = 0;
        eviction_matched_new[handle] = 0;
        eviction_matched_old[handle] = 0;
        eviction_stack_row[handle] = '0;
        eviction_stack_seen[handle] = 0;
        commit_answered[handle] = 0;
        commit_answered_cycle[handle] = 0;
      end
      for (int set = 0; set < SET_COUNT; set++) begin
        set_exact[set] = 1;
        plru[set] = '0;
        for (int way = 0; way < WAYS; way++) way_owner[set][way] = -1;
        for (int way = 0; way < WAYS; way++) context_way_owner[set][way] = -1;
        eviction_credit[set] = 0;
        expected_victim[set] = -1;
      end
      victims_due.delete();
      victims_checked = 0;
      outstanding.delete();
      contexts_due.delete();
      snapshots.delete();
      read_handles.delete();
      beats_taken = 0;
    endfunction

    // Residency and transit

    function bit update_recent(int handle);
      return update_seen[handle] && cycle < last_update_cycle[handle] + UPDATE_WINDOW;
    endfunction

    function bit recently_freed(int handle);
      return freed_way[handle] && (freed_waits_status[handle] || cycle < freed_until[handle]);
    endfunction

    function bit awaiting_fill(int handle);
      return (location[handle] == LOC_ABSENT || location[handle] == LOC_EVICTING) && queued_count[handle] > 0;
    endfunction

    // Ways claimed in a set beyond its size; above zero an eviction may be under way there
    function int excess(int set, int leave_out);
      int claims;
      claims = 0;
      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
        int handle;
        handle = handle_of(set, tag);
        if (handle == leave_out) continue;
        if (location[handle] == LOC_RESIDENT || location[handle] == LOC_FILLING) claims++;
        else if (awaiting_fill(handle)) claims++;
        else if (ambiguous_init[handle] && location[handle] != LOC_RESIDENT) claims++;
        if (recently_freed(handle) && location[handle] == LOC_ABSENT) claims++;
      end
      return claims - WAYS;
    endfunction

    // A victim is chosen when the set is full, but its writes can leave much later, after a
    // way was freed. Evictions are therefore allowed up to the highest excess since the set
    // last had nothing in flight while no memory request was waiting to be offered.
    function bit set_settled(int set);
      if (request_idle_cycles < REQUEST_IDLE_SETTLED) return 0;
      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
        int handle;
        handle = handle_of(set, tag);
        if (location[handle] == LOC_EVICTING || location[handle] == LOC_FILLING || awaiting_fill(handle) ||
            ambiguous_init[handle] || outstanding_count[handle] != 0) return 0;
      end
      return 1;
    endfunction

    function void refresh_credit(int set);
      int now_excess;
      now_excess = excess(set, -1);
      if (set_settled(set)) eviction_credit[set] = now_excess > 0 ? now_excess : 0;
      else if (now_excess > eviction_credit[set]) eviction_credit[set] = now_excess;
    endfunction

    function bit possibly_evicting(int handle);
      if (location[handle] != LOC_RESIDENT) return 0;
      if (model.fetch_count[handle] > 0 && !pinned_by_queued[handle]) return 0;
      return excess(set_of(handle), -1) > 0;
    endfunction

    function bit possibly_in_transit(int handle);
      if (location[handle] == LOC_EVICTING || location[handle] == LOC_FILLING) return 1;
      if (cycle < transit_until[handle]) return 1;
      if (pinned_by_queued[handle] && filled_cycle[handle] <= pinned_cycle[handle]) return 1;
      return possibly_evicting(handle);
    endfunction

    function bit surely_resident(int handle);
      return location[handle] == LOC_RESIDENT && !possibly_in_transit(handle) && queued_count[handle] == 0;
    endfunction

    // A lower bound of the ways an init to an absent handle can take
    function int takeable_ways(int set, int leave_out);
      int occupied;
      int clean;
      occupied = 0;
      clean = 0;
      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
        int handle;
        handle = handle_of(set, tag);
        if (handle == leave_out) continue;
        if (location[handle] != LOC_ABSENT) occupied++;
        else if (awaiting_fill(handle) || ambiguous_init[handle] || recently_freed(handle)) occupied++;
        if (location[handle] == LOC_RESIDENT && model.live[handle] && model.fetch_count[handle] == 0 &&
            outstanding_count[handle] == 0 && !update_recent(handle) && cycle >= transit_until[handle] &&
            updates_planned[handle] == 0) clean++;
      end
      if (excess(set, leave_out) > 0) clean = 0;
      return (occupied < WAYS ? WAYS - occupied : 0) + clean;
    endfunction

    // Every way of the set held by a context that no update can release in time
    function bit set_surely_pinned(int set, int leave_out);
      int pinned;
      if (!directed_updates) return 0;
      pinned = 0;
      for (int tag = 0; tag < TAGS_PER_SET; tag++) begin
        int handle;
        handle = handle_of(set, tag);
        if (handle == leave_out) continue;
        // An update that leaves the count above zero keeps the context pinned whenever it acts
        if (location[handle] == LOC_RESIDENT && model.pinned(handle) && !pinned_by_queued[handle] &&
            updates_planned[handle] == 0 && !context_owed(handle)) pinned++;
      end
      return pinned >= WAYS;
    endfunction

    function bit context_owed(int handle);
      foreach (contexts_due[index]) begin
        if (contexts_due[index].handle == handle) return 1;
      end
      return 0;
    endfunction

    function bit surely_busy_transit(int handle);
      return location[handle] == LOC_EVICTING || location[handle] == LOC_FILLING || surely_queued_count[handle] > 0;
    endfunction

    // Busy rules of an init and an abort. Loose where the bench cannot know whether the
    // handle, or every way of its set, is in transit: the block may answer either way. A
    // transit that the memory port shows can still end between the transfer and the step's
    // resolution, so such a step is judged again when its status arrives.
    function void init_rules(int handle, output bit must_busy, output bit may_busy);
      must_busy = model.pinned(handle);
      if (location[handle] != LOC_RESIDENT && set_surely_pinned(set_of(handle), handle)) must_busy = 1;
      may_busy = must_busy || possibly_in_transit(handle) || queued_count[handle] > 0 || update_recent(handle) ||
                 surely_busy_transit(handle);
      if (location[handle] != LOC_RESIDENT && takeable_ways(set_of(handle), handle) == 0) may_busy = 1;
    endfunction

    function void abort_rules(int handle, output bit must_busy, output bit may_busy);
      must_busy = 0;
      may_busy = possibly_in_transit(handle) || queued_count[handle] > 0 || surely_busy_transit(handle);
    endfunction

    // Whether a test may send a step to the handle now without an ordering race
    function bit step_allowed(int handle);
      return !ambiguous[handle] && updates_planned[handle] == 0 && !update_recent(handle) && !allocation_open(handle);
    endfunction

    // A step in flight keeps its way from being evicted, so a step sent while an init of the
    // same set still looks for a way could turn that init's outcome to busy
    function bit allocation_open(int handle);
      foreach (outstanding[index]) begin
        if (outstanding[index].allocating && outstanding[index].handle != handle &&
            set_of(outstanding[index].handle) == set_of(handle)) return 1;
      end
      return 0;
    endfunction

    function bit update_allowed(int handle);
      return outstanding_count[handle] == 0 && !context_owed(handle) && offered_step_handle != handle;
    endfunction

    function bit init_outcome_known(int handle);
      bit must_busy;
      bit may_busy;
      init_rules(handle, must_busy, may_busy);
      return must_busy || !may_busy;
    endfunction

    function bit abort_outcome_known(int handle);
      bit must_busy;
      bit may_busy;
      abort_rules(handle, must_busy, may_busy);
      return must_busy || !may_busy;
    endfunction

    // Steps

    function rqc_step accept_step(int unsigned id, logic [1:0] op, int handle, logic [4:0] tag, logic [255:0] payload,
                                  logic [31:0] root);
      rqc_step step;
      bit must_busy;
      bit may_busy;
      step = new();
      step.id = id;
      step.op = op;
      step.handle = handle;
      step.tag = tag;
      step.payload = payload;
      step.root = root;
      step.accepted_cycle = cycle;
      step.order = step_order++;
      step.busy_allowed = 0;
      step.result_allowed = 1;
      step.code = CODE_OK;
      step.distance = '0;
      step.primitive_index = '0;
      step.deferred = 0;
      step.transit_bound = 0;
      step.answered = 0;
      step.answer = '0;
      step.lookup_seen = 0;
      step.allocating = 0;
      step.possibly_queued = 0;
      step.surely_queued = 0;
      step.context_hit = 0;
      steps_accepted++;
      refresh_credit(set_of(handle));

      if (ambiguous[handle]) fail($sformatf("bench sent %s while an earlier step's outcome is open", step.describe()));
      step.situation = $sformatf("handle %s, count %0d, %0d steps possibly queued, %0d surely, set excess %0d",
                                 location_name(handle), model.fetch_count[handle], queued_count[handle],
                                 surely_queued_count[handle], excess(set_of(handle), -1));

      case (op)
        OP_INIT: begin
          init_rules(handle, must_busy, may_busy);
          if (must_busy) begin
            step.busy_allowed = 1;
            step.result_allowed = 0;
          end else if (may_busy) begin
            step.busy_allowed = 1;
            step.deferred = 1;
            step.transit_bound = surely_busy_transit(handle);
            step.allocating = location[handle] != LOC_RESIDENT;
            ambiguous[handle] = 1;
            ambiguous_init[handle] = 1;
            evicted_during_ambiguity[handle] = 0;
            eviction_matched_new[handle] = 0;
            eviction_matched_old[handle] = 0;
          end else begin
            step.allocating = location[handle] != LOC_RESIDENT;
            apply_init(handle, payload, root);
          end
        end

        OP_PROCEED, OP_COMMIT: begin
          if (!model.live[handle]) fail($sformatf("bench sent %s to a handle without a context", step.describe()));
          // An init of the set that waits for a way may still take this one as its victim
          step.possibly_queued = !surely_resident(handle) || allocation_open(handle);
          step.surely_queued = location[handle] != LOC_RESIDENT || surely_queued_count[handle] > 0;
          if (step.possibly_queued) queued_count[handle]++;
          if (step.surely_queued) surely_queued_count[handle]++;

          if (model.fetch_count[handle] > 0) begin
            step.busy_allowed = 1;
            step.result_allowed = 0;
          end else if (op == OP_COMMIT) begin
            step.code = CODE_OK;
            // An eviction already chosen carries the rows from before this commit
            if (step.possibly_queued && (location[handle] == LOC_RESIDENT || location[handle] == LOC_EVICTING))
              take_snapshot(handle);
            model.commit_hit(handle, payload[31:0], payload[55:32]);
          end else if (model.sp(handle) > 0) begin
            step.code = CODE_SENT;
            model.fetch_count[handle] = 1;
            pinned_cycle[handle] = cycle;
            pinned_by_queued[handle] = step.possibly_queued;
            step.context_state = model.state_row[handle];
            step.context_hit = !step.possibly_queued;
            contexts_due.push_back(step);
          end else begin
            step.code = CODE_DONE;
            step.distance = model.distance(handle);
            step.primitive_index = model.primitive_index(handle);
          end
        end

        default: begin
          abort_rules(handle, must_busy, may_busy);
          if (must_busy) begin
            step.busy_allowed = 1;
            step.result_allowed = 0;
          end else if (may_busy) begin
            step.busy_allowed = 1;
            step.deferred = 1;
            step.transit_bound = surely_busy_transit(handle);
            ambiguous[handle] = 1;
            evicted_during_ambiguity[handle] = 0;
          end else begin
            apply_abort(handle, step);
          end
        end
      endcase

      if (victim_tracking) follow_victim(step);
      outstanding_count[handle]++;
      outstanding.push_back(step);
      refresh_credit(set_of(handle));
      return step;
    endfunction

    function void apply_init(int handle, logic [255:0] payload, logic [31:0] root);
      model.init_context(handle, payload, root);
      if (location[handle] == LOC_ABSENT) begin
        location[handle] = LOC_RESIDENT;
        freed_way[handle] = 0;
      end
    endfunction

    function void apply_abort(int handle, rqc_step step);
      if (model.pinned(handle)) begin
        model.abort_pending[handle] = 1;
      end else begin
        if (model.live[handle] && location[handle] == LOC_RESIDENT) begin
          location[handle] = LOC_ABSENT;
          freed_way[handle] = 1;
          freed_waits_status[handle] = 1;
          freed_until[handle] = cycle + UPDATE_WINDOW;
        end
        model.live[handle] = 0;
        model.abort_pending[handle] = 0;
        model.fetch_count[handle] = 0;
      end
    endfunction

    function void take_snapshot(int handle);
      rqc_snapshot snapshot;
      snapshot = new();
      snapshot.handle = handle;
      snapshot.stack_row = model.stack_row[handle];
      snapshot.entry_known = model.entry_known[handle];
      snapshot.taken_cycle = cycle;
      snapshots.push_back(snapshot);
    endfunction

    function void drop_snapshots(int handle);
      for (int index = snapshots.size() - 1; index >= 0; index--) begin
        if (snapshots[index].handle == handle) snapshots.delete(index);
      end
    endfunction

    // Statuses. A status is matched by its tag among the outstanding steps. Statuses of one
    // handle leave in order, and only a busy status may overtake earlier steps of its handle.
    function void accept_status(logic [63:0] data);
      logic [2:0] code;
      logic [4:0] tag;
      logic [31:0] distance;
      logic [23:0] primitive_index;
      int chosen;
      string seen;
      code = data[2:0];
      tag = data[7:3];
      distance = data[39:8];
      primitive_index = data[63:40];
      if (code <= CODE_BUSY) statuses_seen[code[1:0]]++;
      seen = $sformatf("status %s tag %0d distance 0x%08x primitive_index 0x%06x", code_name(code), tag, distance, primitive_index);

      if (code > CODE_BUSY) begin
        fail($sformatf("%s has an unused code", seen));
        return;
      end
      if (code != CODE_DONE && (distance != 0 || primitive_index != 0)) fail($sformatf("%s: distance and primitive_index must be zero", seen));

      chosen = -1;
      foreach (outstanding[index]) begin
        rqc_step step;
        step = outstanding[index];
        if (step.tag != tag) continue;
        if (code == CODE_BUSY) begin
          if (!step.busy_allowed) continue;
        end else begin
          if (!step.result_allowed || step.code != code) continue;
          if (code == CODE_DONE && (step.distance != distance || step.primitive_index != primitive_index)) continue;
          if (!oldest_of_handle(step)) continue;
        end
        chosen = index;
        break;
      end

      if (chosen < 0) begin
        fail($sformatf("%s matches no outstanding step: %s", seen, describe_tag(tag)));
        return;
      end
      resolve(chosen, code);
    endfunction

    function bit oldest_of_handle(rqc_step step);
      foreach (outstanding[index]) begin
        if (outstanding[index].handle == step.handle && outstanding[index].order < step.order) return 0;
      end
      return 1;
    endfunction

    function string describe_tag(logic [4:0] tag);
      string text;
      text = "";
      foreach (outstanding[index]) begin
        rqc_step step;
        step = outstanding[index];
        if (step.tag != tag) continue;
        text = {text, $sformatf("[%s expects%s%s%s] ", step.describe(), step.result_allowed ? " " : "",
                                step.result_allowed ? code_name(step.code) : "", step.busy_allowed ? " busy" : "")};
        if (step.result_allowed && step.code == CODE_DONE)
          text = {text, $sformatf("(distance 0x%08x primitive_index 0x%06x) ", step.distance, step.primitive_index)};
        if (!oldest_of_handle(step)) text = {text, "(earlier steps of its handle still open) "};
        text = {text, "(when accepted: ", step.situation, ") "};
      end
      if (text == "") text = "no step with this tag is open";
      return text;
    endfunction

    function void resolve(int index, logic [2:0] code);
      rqc_step step;
      int handle;
      bit transit_now;
      step = outstanding[index];
      handle = step.handle;
      refresh_credit(set_of(handle));
      step.answered = 1;
      step.answer = code;
      outstanding.delete(index);
      outstanding_count[handle]--;
      if (step.possibly_queued) begin
        queued_count[handle]--;
        if (queued_count[handle] == 0) drop_snapshots(handle);
      end
      if (step.surely_queued && surely_queued_count[handle] > 0) surely_queued_count[handle]--;
      if (step.op == OP_COMMIT) begin
        commit_answered[handle] = 1;
        commit_answered_cycle[handle] = cycle;
      end
      if (freed_way[handle] && freed_waits_status[handle] && step.op == OP_ABORT) begin
        freed_waits_status[handle] = 0;
        freed_until[handle] = cycle + UPDATE_WINDOW;
      end

      // An eviction that starts after the step was taken may end before the step is resolved,
      // so an ok is wrong only while a transit still runs that the step could not have missed
      if (step.deferred) begin
        transit_now = surely_busy_transit(handle);
        ambiguous[handle] = 0;
        ambiguous_init[handle] = 0;
        if (code == CODE_BUSY) begin
          busy_loose_seen++;
          if (evicted_during_ambiguity[handle] && eviction_matched_new[handle] && !eviction_matched_old[handle])
            fail($sformatf("%s was busy, but the eviction of its handle carried the init's rows", step.describe()));
        end else if (step.op == OP_INIT) begin
          if (evicted_during_ambiguity[handle] && eviction_matched_new[handle] && !eviction_matched_old[handle]) begin
            model.init_context(handle, step.payload, step.root);
            if (eviction_stack_seen[handle]) model.learn_stack(handle, eviction_stack_row[handle]);
          end else begin
            if (transit_now)
              fail($sformatf("%s was not busy, but its handle is still %s", step.describe(),
                             surely_queued_count[handle] > 0 ? "waiting for a fill" : location_name(handle)));
            model.init_context(handle, step.payload, step.root);
            if (location[handle] == LOC_ABSENT) location[handle] = LOC_RESIDENT;
          end
          if (location[handle] == LOC_RESIDENT) freed_way[handle] = 0;
        end else begin
          if (transit_now)
            fail($sformatf("%s was not busy, but its handle is still %s", step.describe(),
                           surely_queued_count[handle] > 0 ? "waiting for a fill" : location_name(handle)));
          apply_abort(handle, step);
          if (freed_way[handle]) begin
            freed_waits_status[handle] = 0;
            freed_until[handle] = cycle + UPDATE_WINDOW;
          end
        end
        evicted_during_ambiguity[handle] = 0;
      end
    endfunction

    // Intersection-unit link

    function void accept_context(logic [511:0] data, logic [15:0] tag_word);
      int handle;
      int way;
      int sp;
      int found;
      rqc_step step;
      handle = int'(tag_word[10:0]);
      way = int'(tag_word[12:11]);
      sp = int'(tag_word[15:13]);
      contexts_seen++;
      found = -1;
      foreach (contexts_due[index]) begin
        if (contexts_due[index].handle == handle) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("context for handle 0x%03x way %0d SP %0d was not asked for", handle, way, sp));
        return;
      end
      step = contexts_due[found];
      contexts_due.delete(found);

      if (way >= WAYS) fail($sformatf("context for handle 0x%03x names way %0d", handle, way));
      if (sp != model.sp(handle))
        fail($sformatf("context for handle 0x%03x has SP %0d in its tag, the model has %0d", handle, sp, model.sp(handle)));
      if (data[255:0] != step.context_state)
        fail($sformatf("context for handle 0x%03x: state row 0x%064x, expected 0x%064x", handle, data[255:0],
                       step.context_state));
      if (!model.stack_matches(handle, data[511:256]))
        fail($sformatf("context for handle 0x%03x: stack row 0x%064x, expected 0x%064x (entries known %06b)", handle,
                       data[511:256], model.stack_row[handle], model.entry_known[handle]));
      model.learn_stack(handle, data[511:256]);

      // A pinned context keeps its way, so no two pinned contexts of a set name one way
      if (way < WAYS) begin
        int owner;
        owner = context_way_owner[set_of(handle)][way];
        if (owner >= 0 && owner != handle && model.pinned(owner) && model.way[owner] == way &&
            location[owner] == LOC_RESIDENT && !context_owed(owner))
          fail($sformatf("context for handle 0x%03x names way %0d, which pinned handle 0x%03x holds", handle, way, owner));
        context_way_owner[set_of(handle)][way] = handle;
      end
      model.way[handle] = way;

      if (step.context_hit && last_ctx_ready_low < step.accepted_cycle &&
          last_status_ready_low < step.accepted_cycle) begin
        int latency;
        latency = int'(cycle - step.accepted_cycle);
        hits_timed++;
        if (latency > worst_hit_latency) worst_hit_latency = latency;
        if (latency_checked && latency > HIT_LATENCY_LIMIT)
          fail($sformatf("context of %s reached the link after %0d cycles", step.describe(), latency));
      end
    endfunction

    function bit accept_update(int handle, int way, int sp, int retire, int start, logic [255:0] row, realtime now);
      bit applied;
      bit freed;
      last_update_cycle[handle] = cycle;
      update_seen[handle] = 1;
      refresh_credit(set_of(handle));
      applied = model.apply_update(handle, way, sp, retire, start, row, freed);
      if (applied) begin
        updates_applied++;
        if (model.fetch_count[handle] == 0) pinned_by_queued[handle] = 0;
        if (freed) set_exact[set_of(handle)] = 0;
        if (freed && location[handle] == LOC_RESIDENT) begin
          location[handle] = LOC_ABSENT;
          freed_way[handle] = 1;
          freed_waits_status[handle] = 0;
          freed_until[handle] = cycle + UPDATE_WINDOW;
        end
      end else begin
        updates_dropped++;
        status_changed_at = now;
      end
      return applied;
    endfunction

    // Memory port

    function bit address_to_handle(logic [39:0] address, output int handle, output int row);
      logic [39:0] offset;
      offset = address - core_base;
      handle = int'(offset[16:6]);
      row = int'(offset[5]);
      return offset < 40'(HANDLES * 64) && offset[4:0] == 0;
    endfunction

    function bit stack_candidate(int handle, logic [255:0] row, output bit from_snapshot);
      from_snapshot = 0;
      if (model.stack_matches(handle, row)) return 1;
      // A fill after the snapshot means its steps were queued, and they are replayed before any
      // later eviction, which must then carry them
      foreach (snapshots[index]) begin
        if (snapshots[index].handle != handle || filled_cycle[handle] > snapshots[index].taken_cycle) continue;
        if (((row ^ snapshots[index].stack_row) & entry_mask(snapshots[index].entry_known)) == '0) begin
          from_snapshot = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // With one proceed or commit of the handle open, a fill read can only come from its miss
    function void mark_fill_cause(int handle);
      rqc_step cause;
      int count;
      count = 0;
      foreach (outstanding[index]) begin
        if (outstanding[index].handle == handle && outstanding[index].op inside {OP_PROCEED, OP_COMMIT}) begin
          cause = outstanding[index];
          count++;
        end
      end
      if (count == 1) cause.lookup_seen = 1;
    endfunction

    function bit owed_step_looked_up(int handle);
      foreach (contexts_due[index]) begin
        if (contexts_due[index].handle == handle) return contexts_due[index].answered || contexts_due[index].lookup_seen;
      end
      return 0;
    endfunction

    // Pseudo-LRU bits and the pick, as in the interface specification, section Victim choice
    function void touch(int set, int way);
      if (WAYS == 3) begin
        plru[set][0] = way == 0;
        if (way != 0) plru[set][1] = way == 1;
      end else begin
        plru[set][0] = way < 2;
        if (way < 2) plru[set][1] = way == 0;
        else plru[set][2] = way == 2;
      end
    endfunction

    function int plru_pick(int set);
      if (WAYS == 3) return !plru[set][0] ? 0 : (plru[set][1] ? 2 : 1);
      return plru[set][0] ? (plru[set][2] ? 3 : 2) : (plru[set][1] ? 1 : 0);
    endfunction

    function int owned_way(int handle);
      for (int way = 0; way < WAYS; way++) begin
        if (way_owner[set_of(handle)][way] == handle) return way;
      end
      return -1;
    endfunction

    // 1 may be evicted, 0 may not, -1 depends on when a recent commit or update acts. A set
    // followed exactly has no queued steps, because a miss ends the tracking.
    function int evictable(int set, int way);
      int owner;
      owner = way_owner[set][way];
      if (update_recent(owner) || updates_planned[owner] != 0) return -1;
      foreach (outstanding[index]) begin
        if (outstanding[index].handle == owner && outstanding[index].op == OP_COMMIT) return -1;
      end
      if (commit_answered[owner] && cycle < commit_answered_cycle[owner] + 4) return -1;
      return model.fetch_count[owner] == 0;
    endfunction

    function int choose_victim(int set);
      int order[$];
      order.push_back(plru_pick(set));
      for (int way = 0; way < WAYS; way++) order.push_back(way);
      foreach (order[index]) begin
        int verdict;
        verdict = evictable(set, order[index]);
        if (verdict < 0) return -1;
        if (verdict > 0) return order[index];
      end
      return -1;
    endfunction

    // Steps are looked up in the order taken, but a replay or retry can come between them and
    // a deferred outcome or an update that frees a way acts at a time the bench cannot see, so
    // any of these ends the tracking of the set until the next core reset
    function void follow_victim(rqc_step step);
      int set;
      int way;
      set = set_of(step.handle);
      if (!set_exact[set]) return;
      way = owned_way(step.handle);
      // The bench counts a step as possibly queued while an eviction in its set is open, but
      // the tracked victim tells whether the step's own handle is the one going
      if (step.deferred || (step.possibly_queued && (way < 0 || victim_due(step.handle)))) begin
        set_exact[set] = 0;
        return;
      end
      if (way >= 0) begin
        touch(set, way);
        if (step.op == OP_ABORT && !model.live[step.handle]) way_owner[set][way] = -1;
        return;
      end
      if (step.op == OP_ABORT) return;
      if (step.op != OP_INIT || !step.result_allowed) begin
        set_exact[set] = 0;
        return;
      end
      for (int free = 0; free < WAYS; free++) begin
        if (way_owner[set][free] < 0) begin
          way_owner[set][free] = step.handle;
          touch(set, free);
          return;
        end
      end
      way = choose_victim(set);
      if (way < 0) begin
        set_exact[set] = 0;
        return;
      end
      victims_due.push_back(way_owner[set][way]);
      way_owner[set][way] = step.handle;
      touch(set, way);
    endfunction

    function bit victim_due(int handle);
      foreach (victims_due[index]) begin
        if (victims_due[index] == handle) return 1;
      end
      return 0;
    endfunction

    function void check_tracked_victim(int handle);
      bit other_due;
      other_due = 0;
      foreach (victims_due[index]) begin
        if (victims_due[index] == handle) begin
          victims_due.delete(index);
          victims_checked++;
          return;
        end
        if (set_of(victims_due[index]) == set_of(handle)) other_due = 1;
      end
      if (other_due || (victim_tracking && set_exact[set_of(handle)]))
        fail($sformatf("eviction write of handle 0x%03x, which the pseudo-LRU bits of its set did not choose", handle));
    endfunction

    function void expect_victim(int handle);
      if (expected_victim[set_of(handle)] >= 0)
        fail($sformatf("eviction of handle 0x%03x expected, but set %0d of bank %0d still waits for that of 0x%03x",
                       handle, set_of(handle) / 4, bank_of(handle), expected_victim[set_of(handle)]));
      expected_victim[set_of(handle)] = handle;
    endfunction

    function bit init_rows_match(rqc_step step, logic [255:0] row, bit is_stack);
      if (!is_stack) return row == step.payload;
      return ((row ^ rqc_model::init_stack(step.root)) & entry_mask(6'b000001)) == '0;
    endfunction

    function rqc_step ambiguous_step(int handle);
      foreach (outstanding[index]) begin
        if (outstanding[index].handle == handle && outstanding[index].deferred) return outstanding[index];
      end
      return null;
    endfunction

    // A request is judged when first offered, because its data must then hold until it is taken
    function void request_offered(bit write, logic [39:0] address, logic [255:0] data);
      int handle;
      int row;
      int set;
      if (!address_to_handle(address, handle, row)) begin
        fail($sformatf("memory %s at 0x%010x is outside the context area at 0x%010x or not row aligned",
                       write ? "write" : "read", address, core_base));
        return;
      end
      set = set_of(handle);

      if (!write) begin
        if (row != 0) fail($sformatf("fill read of handle 0x%03x at 0x%010x is not context aligned", handle, address));
        if (location[handle] == LOC_EVICTING)
          fail($sformatf("fill read of handle 0x%03x before both eviction writes were taken", handle));
        else if (location[handle] != LOC_ABSENT)
          fail($sformatf("fill read of handle 0x%03x, which is %s", handle, location_name(handle)));
        if (!model.live[handle]) fail($sformatf("fill read of handle 0x%03x, which has no context", handle));
        if (queued_count[handle] == 0) fail($sformatf("fill read of handle 0x%03x with no step waiting for it", handle));
        mark_fill_cause(handle);
        refresh_credit(set);
        location[handle] = LOC_FILLING;
        return;
      end

      if (row == 0) begin
        rqc_step pending;
        bit matched_old;
        bit matched_new;
        pending = ambiguous_step(handle);
        // An init whose status is still held may already have its context evicted again
        if (location[handle] != LOC_RESIDENT && !(location[handle] == LOC_ABSENT && ambiguous_init[handle])) begin
          fail($sformatf("eviction write of handle 0x%03x, which is %s", handle, location_name(handle)));
          return;
        end
        if (!model.live[handle] && !ambiguous[handle])
          fail($sformatf("eviction write of handle 0x%03x, which has no context", handle));
        // A proceed taken while its handle was filling may still wait in the front end when the
        // fill's replays release the way, and then it does not hold the way. It fails only when
        // it has certainly been looked up: its status is seen, or its own miss started a fill.
        if (model.fetch_count[handle] > 0 && pinned_by_queued[handle] && filled_cycle[handle] > pinned_cycle[handle] &&
            context_owed(handle)) begin
          if (owed_step_looked_up(handle))
            fail($sformatf("eviction write of handle 0x%03x after its fill, before its queued proceed was replayed",
                           handle));
        end else if (model.fetch_count[handle] > 0 &&
                 !(pinned_by_queued[handle] && filled_cycle[handle] <= pinned_cycle[handle]))
          fail($sformatf("eviction write of handle 0x%03x, which is pinned with count %0d", handle,
                         model.fetch_count[handle]));
        check_tracked_victim(handle);
        if (expected_victim[set] >= 0) begin
          if (handle != expected_victim[set])
            fail($sformatf("eviction write of handle 0x%03x, expected handle 0x%03x as the victim", handle,
                           expected_victim[set]));
          expected_victim[set] = -1;
        end
        refresh_credit(set);
        if (eviction_credit[set] <= 0)
          fail($sformatf("eviction write of handle 0x%03x although set %0d of bank %0d had a way to spare", handle,
                         set / 4, bank_of(handle)));
        else eviction_credit[set]--;
        matched_old = model.live[handle] && location[handle] == LOC_RESIDENT && data == model.state_row[handle];
        matched_new = pending != null && pending.op == OP_INIT && init_rows_match(pending, data, 0);
        if (pending != null) begin
          evicted_during_ambiguity[handle] = 1;
          eviction_matched_old[handle] = matched_old;
          eviction_matched_new[handle] = matched_new;
          eviction_stack_seen[handle] = 0;
        end
        if (!matched_old && !matched_new)
          fail($sformatf("eviction of handle 0x%03x: state row 0x%064x, expected 0x%064x", handle, data,
                         model.state_row[handle]));
        location[handle] = LOC_EVICTING;
        eviction_state_taken[handle] = 0;
      end else begin
        bit from_snapshot;
        rqc_step pending;
        if (location[handle] != LOC_EVICTING || !eviction_state_taken[handle]) begin
          fail($sformatf("stack row write of handle 0x%03x without its state row first", handle));
          return;
        end
        pending = ambiguous_step(handle);
        if (pending != null && eviction_matched_new[handle] && !eviction_matched_old[handle]) begin
          eviction_stack_row[handle] = data;
          eviction_stack_seen[handle] = 1;
          if (!init_rows_match(pending, data, 1))
            fail($sformatf("eviction of handle 0x%03x: stack row 0x%064x does not match the init", handle, data));
        end else if (!stack_candidate(handle, data, from_snapshot)) begin
          fail($sformatf("eviction of handle 0x%03x: stack row 0x%064x, expected 0x%064x (entries known %06b)", handle,
                         data, model.stack_row[handle], model.entry_known[handle]));
        end else begin
          model.learn_stack(handle, data);
        end
      end
    endfunction

    function void request_taken(bit write, logic [39:0] address);
      int handle;
      int row;
      if (!address_to_handle(address, handle, row)) return;
      if (!write) begin
        read_handles.push_back(handle);
        return;
      end
      if (location[handle] != LOC_EVICTING) return;
      if (row == 0) begin
        eviction_state_taken[handle] = 1;
      end else begin
        location[handle] = LOC_ABSENT;
        eviction_state_taken[handle] = 0;
        transit_until[handle] = cycle + EVICT_SLACK;
        evictions_done++;
      end
    endfunction

    function void beat_taken();
      int handle;
      if (read_handles.size() == 0) begin
        fail("memory beat taken with no read outstanding");
        return;
      end
      beats_taken++;
      if (beats_taken < 2) return;
      beats_taken = 0;
      handle = read_handles.pop_front();
      location[handle] = LOC_RESIDENT;
      transit_until[handle] = cycle + FILL_SLACK;
      filled_cycle[handle] = cycle;
      surely_queued_count[handle] = 0;
      foreach (outstanding[index]) begin
        if (outstanding[index].handle == handle) outstanding[index].surely_queued = 0;
      end
      fills_done++;
    endfunction

    function string location_name(int handle);
      case (location[handle])
        LOC_ABSENT: return "not resident";
        LOC_RESIDENT: return "resident";
        LOC_EVICTING: return "being evicted";
        default: return "being filled";
      endcase
    endfunction

    // Quiet: every step answered, every context delivered, no transfer or eviction owed
    function bit quiet();
      if (outstanding.size() != 0 || contexts_due.size() != 0 || read_handles.size() != 0) return 0;
      for (int handle = 0; handle < HANDLES; handle++) begin
        if (location[handle] == LOC_EVICTING || location[handle] == LOC_FILLING) return 0;
        if (cycle < transit_until[handle]) return 0;
      end
      for (int set = 0; set < SET_COUNT; set++) begin
        if (excess(set, -1) > 0) return 0;
      end
      return 1;
    endfunction

    function string open_work();
      string text;
      text = $sformatf("%0d steps open, %0d contexts owed, %0d reads outstanding", outstanding.size(),
                       contexts_due.size(), read_handles.size());
      foreach (outstanding[index]) begin
        if (index < 4) text = {text, "; ", outstanding[index].describe()};
      end
      foreach (contexts_due[index]) begin
        if (index < 4) text = {text, "; context of ", contexts_due[index].describe()};
      end
      for (int set = 0; set < SET_COUNT; set++) begin
        if (excess(set, -1) > 0) text = {text, $sformatf("; set %0d of bank %0d owes an eviction", set / 4, set % 4)};
      end
      return text;
    endfunction

    // STATUS over APB, loose for a while after the core changed it
    function void check_status(logic [31:0] value, realtime now, realtime window);
      bit settled;
      settled = now - status_changed_at > window;
      if (value[31:9] != 0 || value[7:2] != 0) fail($sformatf("STATUS reads 0x%08x: reserved bits set", value));
      if (value[STATUS_EVICT_HIT]) fail($sformatf("STATUS reads 0x%08x: EVICT_HIT is set in revision A0", value));
      if (settled && value[STATUS_UPD_ERR] != model.update_error)
        fail($sformatf("STATUS reads 0x%08x: UPD_ERR should be %0d", value, model.update_error));
    endfunction
  endclass

endpackage
