// Crossbar between the requesters and the four banks
//
// S1 grants at most one bank read per cycle, so a single read token follows it through
// S2 and S3, and in S4 one bank mux feeds the link buffer, a victim buffer, a done status
// or the commit merge. Write data for each bank is picked from the grants of S1, which
// depend on registered requests only; the merged commit row goes to the bank in the slot
// that its read reserved three cycles before.
module rqc_xbar (
    input  logic                clk,
    input  logic                reset,

    // read token from S1
    input  logic                read_valid,
    input  logic                read_link,
    input  logic                read_done,
    input  logic                read_victim,
    input  logic                read_commit,
    input  logic                init_after_victim,
    input  logic [3:0]          read_bank_oh,
    input  logic [10:0]         read_handle,
    input  logic [1:0]          read_way,
    input  logic [2:0]          read_slot,
    input  logic [1:0]          read_victim_index,
    input  logic [55:0]         read_hit,

    // reserved slots
    output logic [3:0]          init_slot_oh,
    output logic [3:0]          init_slot_set,
    output logic [1:0]          init_slot_way,
    output logic [3:0]          commit_slot_oh,
    output logic [3:0]          commit_slot_set,
    output logic [1:0]          commit_slot_way,
    output logic [3:0]          commit_next_oh,

    // write sources
    input  logic [3:0]          bank_step_init,
    input  logic [3:0]          bank_update,
    input  logic [3:0]          bank_fill,
    input  logic [255:0]        init_state,
    input  logic [31:0]         init_root,
    input  logic [247:0]        upd_row,
    input  logic [2:0]          upd_sp,
    input  logic [255:0]        fill_state,
    input  logic [250:0]        fill_stack,
    output logic [3:0]          state_load,
    output logic [3:0][255:0]   state_wdata,
    output logic [3:0]          stack_load,
    output logic [3:0][255:0]   stack_wdata,

    // S3 read data of each bank
    input  logic [3:0][255:0]   state_rdata,
    input  logic [3:0][255:0]   stack_rdata,

    // S4 destinations
    output logic [511:0]        read_data,
    output logic                link_push,
    output logic [10:0]         link_handle,
    output logic [1:0]          link_way,
    output logic                victim_load,
    output logic [1:0]          victim_load_index,
    output logic                done_valid,
    output logic [2:0]          done_slot,
    output logic [55:0]         done_hit
);

    // Read token pipeline, S2 to S4
    logic [2:0]        token_valid_q;
    logic [2:0]        token_link_q;
    logic [2:0]        token_done_q;
    logic [2:0]        token_victim_q;
    logic              token_init_q;
    logic [2:0]        token_commit_q;
    logic [2:0][3:0]   token_bank_oh_q;
    logic [2:0][10:0]  token_handle_q;
    logic [2:0][1:0]   token_way_q;
    logic [2:0][2:0]   token_slot_q;
    logic [2:0][1:0]   token_victim_index_q;
    logic [2:0][55:0]  token_hit_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid_q <= 3'b000;
        end else begin
            token_valid_q <= {token_valid_q[1:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        token_link_q         <= {token_link_q[1:0], read_link};
        token_done_q         <= {token_done_q[1:0], read_done};
        token_victim_q       <= {token_victim_q[1:0], read_victim};
        token_init_q         <= init_after_victim;
        token_commit_q       <= {token_commit_q[1:0], read_commit};
        token_bank_oh_q      <= {token_bank_oh_q[1:0], read_bank_oh};
        token_handle_q       <= {token_handle_q[1:0], read_handle};
        token_way_q          <= {token_way_q[1:0], read_way};
        token_slot_q         <= {token_slot_q[1:0], read_slot};
        token_victim_index_q <= {token_victim_index_q[1:0], read_victim_index};
        token_hit_q          <= {token_hit_q[1:0], read_hit};
    end

    // Reserved slots: an evicting init writes one slot after its victim read, a commit three
    assign init_slot_oh       = {4{token_valid_q[0] & token_init_q}} & token_bank_oh_q[0];
    assign init_slot_set      = token_handle_q[0][5:2];
    assign init_slot_way      = token_way_q[0];
    assign commit_next_oh     = {4{token_valid_q[1] & token_commit_q[1]}} & token_bank_oh_q[1];
    assign commit_slot_oh     = {4{token_valid_q[2] & token_commit_q[2]}} & token_bank_oh_q[2];
    assign commit_slot_set    = token_handle_q[2][5:2];
    assign commit_slot_way    = token_way_q[2];

    // S4 bank mux
    always_comb begin
        read_data = '0;
        for (int b = 0; b < 4; b++) begin
            read_data = read_data | ({512{token_bank_oh_q[2][b]}} & {stack_rdata[b], state_rdata[b]});
        end
    end

    assign link_push         = token_valid_q[2] & token_link_q[2];
    assign link_handle       = token_handle_q[2];
    assign link_way          = token_way_q[2];
    assign victim_load       = token_valid_q[2] & token_victim_q[2];
    assign victim_load_index = token_victim_index_q[2];
    assign done_valid        = token_valid_q[2] & token_done_q[2];
    assign done_slot         = token_slot_q[2];
    assign done_hit          = read_data[503:448];

    // Commit merge: the hit replaces the row's closest hit only when it is closer
    logic [255:0] commit_row;
    logic [255:0] merged_row;
    logic         closer;

    assign commit_row = read_data[511:256];
    assign closer     = token_hit_q[2][31:0] < commit_row[223:192];
    assign merged_row = closer ? {commit_row[255:248], token_hit_q[2], commit_row[191:0]} : commit_row;

    // Write data of each bank
    logic [255:0] init_stack;
    logic [255:0] upd_stack;
    logic [255:0] fill_stack_row;

    assign init_stack     = {5'd0, 3'd1, 24'hFFFFFF, 32'h7F800000, 160'd0, init_root};
    assign upd_stack      = {5'd0, upd_sp, upd_row};
    assign fill_stack_row = {5'd0, fill_stack};

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            state_load[b]  = bank_fill[b] | bank_step_init[b];
            stack_load[b]  = commit_slot_oh[b] | bank_update[b] | bank_fill[b] | bank_step_init[b];
            state_wdata[b] = bank_fill[b] ? fill_state : init_state;
            if (commit_slot_oh[b]) begin
                stack_wdata[b] = merged_row;
            end else if (bank_update[b]) begin
                stack_wdata[b] = upd_stack;
            end else if (bank_fill[b]) begin
                stack_wdata[b] = fill_stack_row;
            end else begin
                stack_wdata[b] = init_stack;
            end
        end
    end

endmodule
