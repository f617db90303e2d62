`timescale 1ns / 1ps
// Stimulus of the shader and intersection-unit neighbours
package rqc_bench_pkg;
  import rqc_ref_pkg::*;

  typedef struct {
    int unsigned  id;
    logic [1:0]   op;
    int           handle;
    int           tag;
    logic [255:0] payload;
    logic [31:0]  root;
    logic [13:0]  reserved;
  } step_request_t;

  typedef struct {
    int unsigned  id;
    int           handle;
    int           way;
    int           sp;
    int           retire;
    int           start;
    logic [255:0] row;
    logic [107:0] reserved;
    bit           expect_drop;
    int           after_step;
    int           with_step;
  } update_request_t;

  // Bench-owned generator, so that runs repeat in every simulator and from every start state
  class rqc_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function logic [255:0] row();
      logic [255:0] value;
      for (int index = 0; index < 8; index++) value[32*index +: 32] = word();
      return value;
    endfunction

    // Non-negative single-precision values, some of them equal to infinity
    function logic [31:0] distance();
      logic [31:0] value;
      value = word();
      value[31] = 1'b0;
      if (percent(3)) value = DISTANCE_INFINITY;
      return value;
    endfunction
  endclass

  // New stack rows as the intersection unit would write them
  function automatic logic [255:0] new_stack(rqc_random random, int sp, logic [31:0] distance, logic [23:0] primitive_index);
    logic [255:0] row;
    row = random.row();
    row[223:192] = distance;
    row[247:224] = primitive_index;
    // The SP field of an update is ignored, so it carries noise; reserved bits stay zero
    row[250:248] = 3'(random.below(8));
    row[255:251] = '0;
    return row;
  endfunction

  class rqc_held_context;
    int              handle;
    int              way;
    int              count;
    int              updates_left;
    longint unsigned due;
    bit              offered;
    int              next_count;
  endclass

  class rqc_iu_model;
    rqc_scoreboard   board;
    rqc_random       random;
    rqc_held_context held[$];
    int              delay_min;
    int              delay_max;
    int              multi_percent;
    int              sp_zero_percent;
    int              lower_distance_percent;
    int              backlog_limit;
    bit              eager;

    function new(rqc_scoreboard board, rqc_random random);
      this.board = board;
      this.random = random;
      delay_min = 2;
      delay_max = 20;
      multi_percent = 30;
      sp_zero_percent = 15;
      lower_distance_percent = 30;
      backlog_limit = 24;
      eager = 0;
    endfunction

    function void reset();
      held.delete();
    endfunction

    function void context_arrived(int handle, int way);
      rqc_held_context held_one;
      held_one = new();
      held_one.handle = handle;
      held_one.way = way;
      held_one.count = board.model.fetch_count[handle];
      held_one.updates_left = random.percent(multi_percent) ? random.range(2, 4) : 1;
      held_one.due = board.cycle + longint'(random.range(delay_min, delay_max));
      held_one.offered = 0;
      held.push_back(held_one);
    endfunction

    function int backlog();
      return held.size();
    endfunction

    // Next update to offer; avoid_bank keeps it off the bank of the step offered with it
    function bit next_update(int avoid_bank, output update_request_t request);
      int pick;
      int count;
      int retire;
      int start;
      logic [31:0] distance;
      rqc_held_context held_one;
      // A busy unit that has nothing due sends the update that falls due first
      pick = -1;
      foreach (held[index]) begin
        if (held[index].offered || (held[index].due > board.cycle && !eager)) continue;
        if (bank_of(held[index].handle) == avoid_bank) continue;
        if (!board.update_allowed(held[index].handle)) continue;
        if (pick < 0 || held[index].due < held[pick].due) pick = index;
        if (held[index].due <= board.cycle) break;
      end
      if (pick < 0) return 0;

      held_one = held[pick];
      count = held_one.count;
      if (held_one.updates_left <= 1 || held.size() > backlog_limit) begin
        retire = count;
        start = 0;
      end else begin
        retire = random.range(1, count);
        start = random.range(count - retire == 0 ? 1 : 0, MAX_FETCHES - (count - retire));
      end
      held_one.next_count = count - retire + start;

      distance = board.model.distance(held_one.handle);
      if (random.percent(lower_distance_percent) && distance != 0) distance = distance - 32'(random.below(int'(distance[30:8]) + 1));

      request.id = 0;
      request.handle = held_one.handle;
      request.way = held_one.way;
      request.retire = retire;
      request.start = start;
      request.sp = (held_one.next_count == 0 && random.percent(sp_zero_percent)) ? 0 : random.range(1, MAX_SP);
      request.row = new_stack(random, request.sp, distance, random.percent(50) ? board.model.primitive_index(held_one.handle) :
                              24'(random.word()));
      request.reserved = 108'({random.word(), random.word(), random.word(), random.word()});
      request.expect_drop = 0;
      request.after_step = -1;
      request.with_step = -1;
      held_one.offered = 1;
      return 1;
    endfunction

    function void update_taken(int handle);
      foreach (held[index]) begin
        if (held[index].handle != handle || !held[index].offered) continue;
        held[index].offered = 0;
        held[index].count = held[index].next_count;
        held[index].updates_left--;
        if (held[index].count == 0) begin
          held.delete(index);
        end else begin
          held[index].due = board.cycle + longint'(random.range(delay_min, delay_max));
        end
        return;
      end
    endfunction

    // Directed updates take the count from the model, so the held copy follows it
    function void directed_update_taken(int handle);
      foreach (held[index]) begin
        if (held[index].handle != handle) continue;
        held[index].count = board.model.fetch_count[handle];
        if (held[index].count == 0 || !board.model.live[handle]) held.delete(index);
        return;
      end
    endfunction
  endclass

  // Random steps over a pool of handles
  class rqc_step_source;
    rqc_scoreboard board;
    rqc_random     random;
    int            pool[$];
    int            proceed_weight;
    int            commit_weight;
    int            init_weight;
    int            abort_weight;
    bit            allow_open_outcomes;

    function new(rqc_scoreboard board, rqc_random random);
      this.board = board;
      this.random = random;
      proceed_weight = 50;
      commit_weight = 20;
      init_weight = 12;
      abort_weight = 6;
      allow_open_outcomes = 0;
    endfunction

    function void use_sets(int sets, int tags);
      int chosen[$];
      pool.delete();
      while (chosen.size() < sets) begin
        int set;
        set = random.below(SET_COUNT);
        if (set inside {chosen}) continue;
        chosen.push_back(set);
      end
      foreach (chosen[index]) begin
        for (int tag = 0; tag < tags; tag++) pool.push_back(handle_of(chosen[index], tag));
      end
    endfunction

    function step_request_t make(logic [1:0] op, int handle);
      step_request_t request;
      logic [31:0] distance;
      request.id = 0;
      request.op = op;
      request.handle = handle;
      request.tag = -1;
      request.payload = random.row();
      request.root = random.word();
      request.reserved = 14'(random.word());
      if (op == OP_COMMIT) begin
        distance = board.model.distance(handle);
        case (random.below(3))
          0: distance = random.distance();
          1: distance = distance;
          default: if (distance != 0) distance = distance - 32'(random.below(int'(distance[30:10]) + 1) + 1);
        endcase
        request.payload[31:0] = distance;
        request.payload[55:32] = 24'(random.word());
      end
      return request;
    endfunction

    // A step whose outcome the model can tell, on a handle that no update is racing
    function bit next_step(int avoid_bank, output step_request_t request);
      for (int attempt = 0; attempt < 8; attempt++) begin
        int handle;
        int choice;
        logic [1:0] op;
        handle = pool[random.below(pool.size())];
        if (bank_of(handle) == avoid_bank || !board.step_allowed(handle)) continue;
        if (!board.model.live[handle]) begin
          op = random.percent(90) ? OP_INIT : OP_ABORT;
        end else begin
          choice = random.below(proceed_weight + commit_weight + init_weight + abort_weight);
          if (choice < proceed_weight) op = OP_PROCEED;
          else if (choice < proceed_weight + commit_weight) op = OP_COMMIT;
          else if (choice < proceed_weight + commit_weight + init_weight) op = OP_INIT;
          else op = OP_ABORT;
        end
        if (!allow_open_outcomes) begin
          if (op == OP_INIT && !board.init_outcome_known(handle)) continue;
          if (op == OP_ABORT && !board.abort_outcome_known(handle)) continue;
        end
        request = make(op, handle);
        return 1;
      end
      return 0;
    endfunction

    // Proceeds that hit, for the throughput window
    function bit next_hit(int bank, output step_request_t request);
      int start;
      start = random.below(pool.size());
      for (int offset = 0; offset < pool.size(); offset++) begin
        int handle;
        handle = pool[(start + offset) % pool.size()];
        if (bank_of(handle) != bank || !board.step_allowed(handle)) continue;
        if (!board.surely_resident(handle) || board.model.fetch_count[handle] != 0 || board.model.sp(handle) == 0) continue;
        if (board.outstanding_count[handle] != 0) continue;
        request = make(OP_PROCEED, handle);
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
