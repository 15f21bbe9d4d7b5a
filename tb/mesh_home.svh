// HOME STATE
line_t      memory[line_address_t];
int         applied_writes[line_address_t];
int         awaiting_data[line_address_t];
int         hold_until[line_address_t];
int         write_back_hold_until[line_address_t];
int         data_hold_until[line_address_t];     // CompData held back while the Comp goes ahead
MeshRequest request_by_txnid[logic [7:0]];
MeshRequest request_by_dbid[logic [7:0]];
bit         dbid_in_use[logic [7:0]];
MeshRequest busy_lines[line_address_t];
MeshRequest owned_lines[line_address_t];
MeshRequest pending_service[$];
Snoop       snoop_by_txnid[logic [7:0]];
Snoop       snoop_log[$];
SnoopPlan   snoop_plans[$];
Flit        response_flits[$];
Flit        data_flits[$];
Delivery    deliveries[$];
DataRecord  data_log[$];

// HOME SETTINGS
int home_latency_min = 2;
int home_latency_max = 2;
int read_latency = -1;            // ReadOnce latency when not negative
int write_latency = -1;           // latency of the write requests when not negative
int completion_spread = 0;        // extra cycles between the messages of one completion
bit completion_shuffle = 0;           // CompData flits in either order, Comp before or after data
int delivery_delay_max = 0;       // bridge data reaches the home memory this much later
int home_send_percent = 100;
bit other_agent_writes = 0;       // the agent behind a SnpUnique writes the whole line
int other_write_edge[line_address_t];             // send edge of the snoop after which the other agent last wrote

// CREDIT STATE
int bridge_credits[3] = '{default: 0};            // transmit credits the bridge holds (REQ, RSP, DAT)
int stop_backlog[3] = '{default: 0};              // credits the stop owes the bridge
int grant_allowance[3] = '{-1, -1, -1};
int grant_percent = 100;
int channel_grant_percent[3] = '{100, 100, 100};
int credit_hold_limit[3] = '{CREDIT_LIMIT, CREDIT_LIMIT, CREDIT_LIMIT};   // credits the stop lets the bridge hold
int grant_start = 16;                             // release edges before the stop grants transmit credits
int extra_grants[3] = '{default: 0};
int initial_credits[3] = '{15, 15, 15};
int home_credits[3] = '{default: 0};              // receive credits the home holds (SNP, RSP, DAT)
int receive_depth[3] = '{4, 8, 8};

// PORT STATE
bit           data_open = 0;
logic [3:0]   data_open_opcode = '0;
logic [7:0]   data_open_txnid = '0;
logic [1:0]   data_open_state = '0;
logic [255:0] data_open_half = '0;
logic [7:0]   next_snoop_txnid = '0;
int           snoops_sent = 0;
int           flits_sent[3] = '{default: 0};      // bridge transmit flits per channel
int           snoop_answer_limit = 0;

// LINE HELPERS
function automatic line_t home_line(line_address_t line);
    if (memory.exists(line)) return memory[line];
    return initial_line(line);
endfunction

function automatic int count_of(ref int counts[line_address_t], input line_address_t line);
    if (counts.exists(line)) return counts[line];
    return 0;
endfunction

function automatic void hold_line(line_address_t line);
    hold_until[line] = 32'h7FFF_FFFF;
endfunction

function automatic void release_line(line_address_t line, int edge_number);
    hold_until[line] = edge_number;
endfunction

function automatic void hold_write_back(line_address_t line);
    write_back_hold_until[line] = 32'h7FFF_FFFF;
endfunction

function automatic void release_write_back(line_address_t line, int edge_number);
    write_back_hold_until[line] = edge_number;
endfunction

function automatic void hold_data(line_address_t line);
    data_hold_until[line] = 32'h7FFF_FFFF;
endfunction

function automatic void release_data(line_address_t line, int edge_number);
    data_hold_until[line] = edge_number;
endfunction

function automatic void plan_snoop(line_address_t line, logic [3:0] opcode, int delay = 0);
    SnoopPlan plan = new;
    plan.line = line;
    plan.opcode = opcode;
    plan.not_before = now + delay;
    snoop_plans.push_back(plan);
endfunction

function automatic void plan_snoop_after_completion(line_address_t line, logic [3:0] opcode, int delay);
    SnoopPlan plan = new;
    plan.line = line;
    plan.opcode = opcode;
    plan.after_completion = 1;
    plan.delay = delay;
    plan.not_before = 32'h7FFF_FFFF;
    snoop_plans.push_back(plan);
endfunction

function automatic void inject_flit(bit data_channel, logic [3:0] opcode, logic [7:0] txnid);
    Flit flit = new;
    flit.data_channel = data_channel;
    flit.opcode = opcode;
    flit.txnid = txnid;
    flit.dbid = 8'h00;
    flit.state = STATE_UC;
    flit.dataid = 0;
    flit.data = {8{random_word()}};
    flit.ready_at = now;
    if (data_channel) data_flits.push_back(flit);
    else response_flits.push_back(flit);
endfunction

function automatic bit home_quiet();
    return pending_service.size() == 0 && request_by_txnid.size() == 0 && request_by_dbid.size() == 0 &&
           snoop_by_txnid.size() == 0 && snoop_plans.size() == 0 && response_flits.size() == 0 &&
           data_flits.size() == 0 && deliveries.size() == 0 && !data_open;
endfunction

// RESETS
function automatic void reset_link();
    for (int channel = 0; channel < 3; channel++) begin
        bridge_credits[channel] = 0;
        stop_backlog[channel] = initial_credits[channel];
        extra_grants[channel] = 0;
        home_credits[channel] = 0;
    end
    data_open = 0;
    mesh_req_tx_crd = 0;
    mesh_rsp_tx_crd = 0;
    mesh_dat_tx_crd = 0;
    mesh_snp_rx_valid = 0;
    mesh_rsp_rx_valid = 0;
    mesh_dat_rx_valid = 0;
endfunction

function automatic void reset_home();
    memory.delete();
    applied_writes.delete();
    awaiting_data.delete();
    hold_until.delete();
    write_back_hold_until.delete();
    data_hold_until.delete();
    request_by_txnid.delete();
    request_by_dbid.delete();
    dbid_in_use.delete();
    busy_lines.delete();
    owned_lines.delete();
    pending_service.delete();
    snoop_by_txnid.delete();
    snoop_plans.delete();
    other_write_edge.delete();
    response_flits.delete();
    data_flits.delete();
    deliveries.delete();
    snoops_sent = 0;
    reset_link();
endfunction

// TRANSMIT CREDITS
function automatic void use_transmit_credit(int channel, string name);
    flits_sent[channel]++;
    if (bridge_credits[channel] <= 0) fail($sformatf("%s flit sent without a credit", name));
    else bridge_credits[channel]--;
    stop_backlog[channel]++;
endfunction

function automatic void grant_transmit_credits();
    bit grant[3];
    for (int channel = 0; channel < 3; channel++) begin
        grant[channel] = 0;
        if (extra_grants[channel] > 0) begin
            grant[channel] = 1;
            extra_grants[channel]--;
        end
        else if (release_edges >= grant_start && stop_backlog[channel] > 0 && grant_allowance[channel] != 0 &&
                 bridge_credits[channel] < credit_hold_limit[channel] && chance(grant_percent) &&
                 (channel_grant_percent[channel] >= 100 || chance(channel_grant_percent[channel]))) begin
            grant[channel] = 1;
            stop_backlog[channel]--;
            if (grant_allowance[channel] > 0) grant_allowance[channel]--;
        end
        if (grant[channel]) begin
            if (bridge_credits[channel] < CREDIT_LIMIT) bridge_credits[channel]++;
        end
    end
    mesh_req_tx_crd = grant[REQ];
    mesh_rsp_tx_crd = grant[RSP];
    mesh_dat_tx_crd = grant[DAT];
endfunction

// RECEIVE CREDITS
function automatic void take_receive_credits();
    bit credit[3];
    credit[SNP] = mesh_snp_rx_crd;
    credit[RSP] = mesh_rsp_rx_crd;
    credit[DAT] = mesh_dat_rx_crd;
    for (int channel = 0; channel < 3; channel++) begin
        if (credit[channel]) begin
            home_credits[channel]++;
            if (home_credits[channel] > receive_depth[channel])
                fail($sformatf("receive credits on channel %0d exceed its depth of %0d", channel, receive_depth[channel]));
        end
    end
endfunction

// The home orders snoops of a line as it sent them, so an answer that arrives after the answer of a later snoop of the
// line has already let the other agent write changes nothing in memory.
function automatic bit later_snoop_wrote(Snoop snoop);
    return other_write_edge.exists(snoop.line) && other_write_edge[snoop.line] > snoop.sent_edge;
endfunction

// The expected memory follows this write only where no later write of the bridge to the line is pending.
function automatic void other_agent_write(Snoop snoop);
    line_t data;
    if (!other_agent_writes || snoop.opcode != OP_SNP_UNIQUE || later_snoop_wrote(snoop)) return;
    other_write_edge[snoop.line] = snoop.sent_edge;
    data = random_line();
    memory[snoop.line] = data;
    expected_memory[snoop.line] = data;
endfunction

// BRIDGE DATA FLITS
function automatic void check_copy_back_state(MeshRequest request, logic [1:0] state);
    bit snoop_waiting = 0;
    foreach (snoop_by_txnid[txnid]) begin
        if (snoop_by_txnid[txnid].line == request.line && snoop_by_txnid[txnid].owner == request)
            snoop_waiting = 1;
    end
    if (state != STATE_UD && state != STATE_I) fail($sformatf("CopyBackWrData state %0d", state));
    if (request.snoop_data && state != STATE_I) fail($sformatf("CopyBackWrData of line %h after SnpRespData carries state %0d, expected I", request.line, state));
    if (state == STATE_I && !request.snoop_data && !snoop_waiting)
        fail($sformatf("CopyBackWrData of line %h carries state I with no snoop of the owned line", request.line));
endfunction

function automatic void open_bridge_line();
    data_open = 1;
    data_open_opcode = mesh_dat_tx_opcode;
    data_open_txnid = mesh_dat_tx_txnid;
    data_open_state = mesh_dat_tx_state;
    data_open_half = mesh_dat_tx_data;
    case (mesh_dat_tx_opcode)
        OP_SNP_RESP_DATA: begin
            if (!snoop_by_txnid.exists(mesh_dat_tx_txnid)) fail($sformatf("SnpRespData with ID %02h and no snoop waiting", mesh_dat_tx_txnid));
            else if (snoop_by_txnid[mesh_dat_tx_txnid].opcode != OP_SNP_SHARED &&
                     snoop_by_txnid[mesh_dat_tx_txnid].opcode != OP_SNP_UNIQUE)
                fail("SnpRespData for a snoop with an unused opcode");
            if (mesh_dat_tx_state !== STATE_I) fail($sformatf("SnpRespData state %0d, expected I", mesh_dat_tx_state));
        end
        OP_NON_COPY_BACK_WR_DATA: begin
            if (!request_by_dbid.exists(mesh_dat_tx_txnid) || request_by_dbid[mesh_dat_tx_txnid].opcode != OP_WRITE_UNIQUE_FULL)
                fail($sformatf("NonCopyBackWrData with ID %02h and no WriteUniqueFull DBID", mesh_dat_tx_txnid));
            if (mesh_dat_tx_state !== STATE_I) fail($sformatf("NonCopyBackWrData state %0d, expected I", mesh_dat_tx_state));
        end
        OP_COPY_BACK_WR_DATA: begin
            if (!request_by_dbid.exists(mesh_dat_tx_txnid) || !request_by_dbid[mesh_dat_tx_txnid].write_back)
                fail($sformatf("CopyBackWrData with ID %02h and no WriteBackFull DBID", mesh_dat_tx_txnid));
            else check_copy_back_state(request_by_dbid[mesh_dat_tx_txnid], mesh_dat_tx_state);
        end
        default: fail($sformatf("DAT opcode %0d from the bridge", mesh_dat_tx_opcode));
    endcase
endfunction

function automatic void schedule_delivery(MeshRequest request, line_address_t line, line_t data, bit apply,
                                          bit ends_write);
    Delivery delivery = new;
    delivery.due = now + random_range(0, delivery_delay_max);
    if (deliveries.size() > 0 && deliveries[deliveries.size() - 1].due > delivery.due)
        delivery.due = deliveries[deliveries.size() - 1].due;
    delivery.line = line;
    delivery.data = data;
    delivery.apply = apply;
    delivery.ends_write = ends_write;
    delivery.request = request;
    deliveries.push_back(delivery);
endfunction

function automatic void retire_write(MeshRequest request);
    if (busy_lines.exists(request.line) && busy_lines[request.line] == request) busy_lines.delete(request.line);
    if (owned_lines.exists(request.line) && owned_lines[request.line] == request) owned_lines.delete(request.line);
    if (request_by_txnid.exists(request.txnid) && request_by_txnid[request.txnid] == request)
        request_by_txnid.delete(request.txnid);
    request_by_dbid.delete(request.dbid);
endfunction

function automatic void close_bridge_line();
    line_t line_data = {mesh_dat_tx_data, data_open_half};
    data_open = 0;
    case (data_open_opcode)
        OP_SNP_RESP_DATA: begin
            Snoop snoop;
            if (!snoop_by_txnid.exists(data_open_txnid)) return;
            snoop = snoop_by_txnid[data_open_txnid];
            snoop_by_txnid.delete(data_open_txnid);
            snoop.answered = 1;
            snoop.answered_with_data = 1;
            if (snoop.owner == null) begin
                fail($sformatf("SnpRespData for line %h, which the bridge did not own", snoop.line));
                return;
            end
            if (line_data !== snoop.owner.merged) fail($sformatf("SnpRespData of line %h differs from the merged line", snoop.line));
            if (snoop.owner.data_snoop_edge >= 0)
                fail($sformatf("SnpRespData of line %h after an earlier snoop took the line with SnpRespData", snoop.line));
            else snoop.owner.data_snoop_edge = snoop.sent_edge;
            snoop.owner.snoop_data = 1;
            schedule_delivery(snoop.owner, snoop.line, line_data, !later_snoop_wrote(snoop), 0);
            deliver_data();
            other_agent_write(snoop);
        end
        OP_NON_COPY_BACK_WR_DATA: begin
            MeshRequest request;
            if (!request_by_dbid.exists(data_open_txnid)) return;
            request = request_by_dbid[data_open_txnid];
            if (line_data !== request.write_line.data) fail($sformatf("NonCopyBackWrData of line %h differs from the AXI write", request.line));
            if (mesh_dat_tx_state !== STATE_I) fail($sformatf("NonCopyBackWrData state %0d, expected I", mesh_dat_tx_state));
            retire_write(request);
            schedule_delivery(request, request.line, line_data, 1, 1);
        end
        OP_COPY_BACK_WR_DATA: begin
            MeshRequest request;
            if (!request_by_dbid.exists(data_open_txnid)) return;
            request = request_by_dbid[data_open_txnid];
            if (mesh_dat_tx_state !== data_open_state) fail("CopyBackWrData flits of one line carry different states");
            if (line_data !== request.merged) fail($sformatf("CopyBackWrData of line %h differs from the merged line", request.line));
            request.copy_back_seen = 1;
            request.copy_back_state = data_open_state;
            retire_write(request);
            schedule_delivery(request, request.line, line_data, data_open_state == STATE_UD, 1);
        end
        default: ;
    endcase
endfunction

function automatic void take_bridge_data();
    DataRecord record;
    if (!mesh_dat_tx_valid) return;

    // The count here may include a grant that the bridge had not yet seen when it chose the flit, so this check
    // misses a flit sent one cycle early. The directed credit cases space their grants apart to catch it.
    if (REVISION_B0 && bridge_credits[DAT] < 2 &&
        (mesh_dat_tx_opcode == OP_NON_COPY_BACK_WR_DATA || mesh_dat_tx_opcode == OP_COPY_BACK_WR_DATA))
        fail($sformatf("write data with ID %02h sent on %0d DAT credits, B0 needs two", mesh_dat_tx_txnid,
                       bridge_credits[DAT]));
    use_transmit_credit(DAT, "DAT");
    record = new;
    record.opcode = mesh_dat_tx_opcode;
    record.txnid = mesh_dat_tx_txnid;
    record.dataid = mesh_dat_tx_dataid;
    record.sent_edge = now - 1;
    data_log.push_back(record);
    if (mesh_dat_tx_be !== '1) fail("DAT byte enables not all ones");
    if (!data_open) begin
        if (mesh_dat_tx_dataid !== 1'b0) fail($sformatf("DAT flit with ID %02h starts a line with data ID 1", mesh_dat_tx_txnid));
        open_bridge_line();
    end
    else begin
        if (mesh_dat_tx_dataid !== 1'b1 || mesh_dat_tx_opcode !== data_open_opcode || mesh_dat_tx_txnid !== data_open_txnid) begin
            fail($sformatf("DAT flits of a line not consecutive: ID %02h data ID %0d after ID %02h data ID 0",
                           mesh_dat_tx_txnid, mesh_dat_tx_dataid, data_open_txnid));
            data_open = 0;
            return;
        end
        close_bridge_line();
    end
endfunction

// BRIDGE RESPONSES
// An owned line that an earlier snoop took with SnpRespData, or is still waiting to take, holds no data for a later
// snoop.
function automatic bit line_given_up(Snoop snoop);
    if (snoop.owner.data_snoop_edge >= 0 && snoop.owner.data_snoop_edge < snoop.sent_edge) return 1;
    foreach (snoop_by_txnid[txnid]) begin
        if (snoop_by_txnid[txnid] != snoop && snoop_by_txnid[txnid].owner == snoop.owner &&
            snoop_by_txnid[txnid].sent_edge < snoop.sent_edge)
            return 1;
    end
    return 0;
endfunction

function automatic void take_bridge_response();
    if (!mesh_rsp_tx_valid) return;
    use_transmit_credit(RSP, "RSP");
    case (mesh_rsp_tx_opcode)
        OP_SNP_RESP: begin
            Snoop snoop;
            if (!snoop_by_txnid.exists(mesh_rsp_tx_txnid)) begin
                fail($sformatf("SnpResp with ID %02h and no snoop waiting", mesh_rsp_tx_txnid));
                return;
            end
            snoop = snoop_by_txnid[mesh_rsp_tx_txnid];
            snoop_by_txnid.delete(mesh_rsp_tx_txnid);
            snoop.answered = 1;
            if (mesh_rsp_tx_state !== STATE_I) fail($sformatf("SnpResp state %0d, expected I", mesh_rsp_tx_state));
            if (snoop.owned_at_send && owned_lines.exists(snoop.line) && owned_lines[snoop.line] == snoop.owner &&
                (snoop.opcode == OP_SNP_SHARED || snoop.opcode == OP_SNP_UNIQUE) && !line_given_up(snoop))
                fail($sformatf("snoop of owned line %h answered SnpResp without data", snoop.line));
            if (snoop_answer_limit > 0 && now - snoop.sent_edge > snoop_answer_limit)
                fail($sformatf("SnpResp for line %h took %0d cycles", snoop.line, now - snoop.sent_edge));
            other_agent_write(snoop);
        end
        OP_COMP_ACK: begin
            MeshRequest request;
            if (!request_by_txnid.exists(mesh_rsp_tx_txnid)) begin
                fail($sformatf("CompAck with ID %02h and no ReadUnique waiting", mesh_rsp_tx_txnid));
                return;
            end
            request = request_by_txnid[mesh_rsp_tx_txnid];
            if (request.opcode != OP_READ_UNIQUE || !request.completion_done || request.acked) begin
                fail($sformatf("CompAck with ID %02h before the whole completion or twice", mesh_rsp_tx_txnid));
                return;
            end
            if (mesh_rsp_tx_state !== STATE_UD) fail($sformatf("CompAck state %0d, expected UD", mesh_rsp_tx_state));
            request.acked = 1;
            request.write_line.done = 1;
            owned_lines[request.line] = request;
            foreach (snoop_by_txnid[txnid]) begin
                if (snoop_by_txnid[txnid].line == request.line && snoop_by_txnid[txnid].owner == null)
                    snoop_by_txnid[txnid].owner = request;
            end
        end
        default: fail($sformatf("RSP opcode %0d from the bridge", mesh_rsp_tx_opcode));
    endcase
endfunction

// BRIDGE REQUESTS
function automatic int home_latency();
    return random_range(home_latency_min, home_latency_max);
endfunction

function automatic int request_latency(logic [3:0] opcode);
    if (opcode == OP_READ_ONCE && read_latency >= 0) return read_latency;
    if (opcode != OP_READ_ONCE && write_latency >= 0) return write_latency;
    return home_latency();
endfunction

function automatic void take_bridge_request();
    MeshRequest request;
    line_address_t line = mesh_req_tx_addr;
    logic [7:0] txnid = mesh_req_tx_txnid;
    if (!mesh_req_tx_valid) return;
    use_transmit_credit(REQ, "REQ");

    if (mesh_req_tx_opcode == OP_WRITE_BACK_FULL) begin
        if (!request_by_txnid.exists(txnid)) begin
            fail($sformatf("WriteBackFull with ID %02h and no ReadUnique", txnid));
            return;
        end
        request = request_by_txnid[txnid];
        if (request.opcode != OP_READ_UNIQUE || !request.acked || request.write_back || request.line != line) begin
            fail($sformatf("WriteBackFull with ID %02h for line %h out of its flow", txnid, line));
            return;
        end
        request.write_back = 1;
        request.ready_at = now + request_latency(OP_WRITE_BACK_FULL);
        pending_service.push_back(request);
        return;
    end

    if (mesh_req_tx_opcode != OP_READ_ONCE && mesh_req_tx_opcode != OP_READ_UNIQUE &&
        mesh_req_tx_opcode != OP_WRITE_UNIQUE_FULL) begin
        fail($sformatf("REQ opcode %0d from the bridge", mesh_req_tx_opcode));
        return;
    end
    if (txnid[7] !== (mesh_req_tx_opcode != OP_WRITE_UNIQUE_FULL))
        fail($sformatf("request opcode %0d with ID %02h in the wrong slot range", mesh_req_tx_opcode, txnid));
    if (request_by_txnid.exists(txnid)) fail($sformatf("transaction ID %02h reused while outstanding", txnid));
    if (busy_lines.exists(line)) fail($sformatf("second request to line %h while one is on the mesh", line));

    request = new;
    request.opcode = mesh_req_tx_opcode;
    request.txnid = txnid;
    request.line = line;
    if (mesh_req_tx_opcode == OP_READ_ONCE) begin
        if (!expected_reads.exists(line) || expected_reads[line].size() == 0) begin
            fail($sformatf("ReadOnce of line %h that no AXI read asked for", line));
            return;
        end
        request.read_line = expected_reads[line].pop_front();
        request.read_line.request_edge = now - 1;
    end
    else begin
        if (!expected_writes.exists(line) || expected_writes[line].size() == 0) begin
            fail($sformatf("write request of line %h that no AXI write asked for", line));
            return;
        end
        request.write_line = expected_writes[line].pop_front();
        request.write_line.request_edge = now - 1;
        if ((request.write_line.mask == FULL_MASK) != (mesh_req_tx_opcode == OP_WRITE_UNIQUE_FULL))
            fail($sformatf("opcode %0d for line %h with byte mask %h", mesh_req_tx_opcode, line, request.write_line.mask));
    end
    request.ready_at = now + request_latency(request.opcode);
    request_by_txnid[txnid] = request;
    busy_lines[line] = request;
    pending_service.push_back(request);
endfunction

// HOME SERVICE
function automatic logic [7:0] allocate_dbid();
    logic [7:0] dbid = 8'(random_word());
    for (int tries = 0; tries < 256 && dbid_in_use.exists(dbid); tries++) dbid++;
    if (dbid_in_use.exists(dbid)) fail("home ran out of DBIDs: write data never arrived");
    dbid_in_use[dbid] = 1;
    return dbid;
endfunction

function automatic void queue_flit(MeshRequest request, bit data_channel, logic [3:0] opcode, logic dataid,
                                   logic [1:0] state, int ready_at);
    Flit flit = new;
    flit.data_channel = data_channel;
    flit.opcode = opcode;
    flit.txnid = request.txnid;
    flit.dbid = request.dbid;
    flit.state = state;
    flit.dataid = dataid;
    flit.data = dataid ? request.snapshot[511:256] : request.snapshot[255:0];
    flit.ready_at = ready_at;
    flit.request = request;
    if (data_channel) data_flits.push_back(flit);
    else response_flits.push_back(flit);
endfunction

function automatic void queue_completion(MeshRequest request, bit with_comp);
    int order = completion_shuffle ? random_below(6) : 0;
    int first_half = order % 2;
    int slot[3];
    slot[0] = now;
    slot[1] = slot[0] + random_range(0, completion_spread);
    slot[2] = slot[1] + random_range(0, completion_spread);
    if (with_comp) begin
        int comp_slot = order / 2;
        int data_slots[2];
        int next = 0;
        for (int i = 0; i < 3; i++) if (i != comp_slot) data_slots[next++] = slot[i];
        queue_flit(request, 0, OP_COMP, 0, 2'(random_word()), slot[comp_slot]);
        queue_flit(request, 1, OP_COMP_DATA, 1'(first_half), 2'(random_word()), data_slots[0]);
        queue_flit(request, 1, OP_COMP_DATA, 1'(1 - first_half), 2'(random_word()), data_slots[1]);
        request.completion_left = 3;
    end
    else begin
        queue_flit(request, 1, OP_COMP_DATA, 1'(first_half), 2'(random_word()), slot[0]);
        queue_flit(request, 1, OP_COMP_DATA, 1'(1 - first_half), 2'(random_word()), slot[1]);
        request.completion_left = 2;
    end
endfunction

function automatic bit can_serve(MeshRequest request);
    if (now < request.ready_at) return 0;
    if (request.write_back) return !write_back_hold_until.exists(request.line) || write_back_hold_until[request.line] <= now;
    if (hold_until.exists(request.line) && hold_until[request.line] > now) return 0;
    return count_of(awaiting_data, request.line) == 0;
endfunction

function automatic void serve(MeshRequest request);
    if (request.write_back || request.opcode == OP_WRITE_UNIQUE_FULL) begin
        request.dbid = allocate_dbid();
        awaiting_data[request.line] = count_of(awaiting_data, request.line) + 1;
        queue_flit(request, 0, OP_COMP_DBID_RESP, 0, STATE_I, now);
        return;
    end
    request.snapshot = home_line(request.line);
    if (request.opcode == OP_READ_ONCE) begin
        request.read_line.applied_writes = count_of(applied_writes, request.line);
        queue_completion(request, 0);
    end
    else begin
        request.merged = merge_line(request.snapshot, request.write_line.data, request.write_line.mask);
        queue_completion(request, 1);
    end
endfunction

function automatic void serve_requests();
    for (int i = 0; i < pending_service.size(); ) begin
        if (can_serve(pending_service[i])) begin
            serve(pending_service[i]);
            pending_service.delete(i);
        end
        else begin
            i++;
        end
    end
endfunction

function automatic void deliver_data();
    while (deliveries.size() > 0 && deliveries[0].due <= now) begin
        Delivery delivery = deliveries.pop_front();
        if (delivery.apply) begin
            memory[delivery.line] = delivery.data;
            if (!delivery.request.applied) begin
                delivery.request.applied = 1;
                applied_writes[delivery.line] = count_of(applied_writes, delivery.line) + 1;
            end
        end
        if (delivery.ends_write) begin
            awaiting_data[delivery.line] = count_of(awaiting_data, delivery.line) - 1;
            dbid_in_use.delete(delivery.request.dbid);
        end
    end
endfunction

// HOME FLITS
function automatic void flit_sent(Flit flit);
    MeshRequest request = flit.request;
    if (request == null) return;
    if (flit.opcode == OP_COMP_DBID_RESP && !flit.data_channel) begin
        request.dbid_sent = 1;
        request_by_dbid[request.dbid] = request;
        if (request.opcode == OP_WRITE_UNIQUE_FULL) request.write_line.done = 1;
        return;
    end
    request.completion_started = 1;
    request.completion_left--;
    if (request.completion_left > 0) return;
    request.completion_done = 1;
    request.completion_edge = now;
    if (request.opcode == OP_READ_ONCE) begin
        request.read_line.complete = 1;
        request.read_line.data = request.snapshot;
        busy_lines.delete(request.line);
        request_by_txnid.delete(request.txnid);
    end
endfunction

function automatic bit data_held(Flit flit);
    if (!flit.data_channel || flit.request == null || !data_hold_until.exists(flit.request.line)) return 0;
    return data_hold_until[flit.request.line] > now;
endfunction

function automatic Flit pick_flit(ref Flit flits[$]);
    foreach (flits[i]) begin
        if (flits[i].ready_at <= now && !data_held(flits[i])) begin
            Flit flit = flits[i];
            flits.delete(i);
            return flit;
        end
    end
    return null;
endfunction

function automatic void send_home_flits();
    mesh_rsp_rx_valid = 0;
    mesh_dat_rx_valid = 0;
    if (home_credits[RSP] > 0 && chance(home_send_percent)) begin
        Flit flit = pick_flit(response_flits);
        if (flit != null) begin
            home_credits[RSP]--;
            mesh_rsp_rx_valid = 1;
            mesh_rsp_rx_opcode = flit.opcode;
            mesh_rsp_rx_txnid = flit.txnid;
            mesh_rsp_rx_dbid = flit.dbid;
            mesh_rsp_rx_state = flit.state;
            flit_sent(flit);
        end
    end
    if (home_credits[DAT] > 0 && chance(home_send_percent)) begin
        Flit flit = pick_flit(data_flits);
        if (flit != null) begin
            home_credits[DAT]--;
            mesh_dat_rx_valid = 1;
            mesh_dat_rx_opcode = flit.opcode;
            mesh_dat_rx_txnid = flit.txnid;
            mesh_dat_rx_dataid = flit.dataid;
            mesh_dat_rx_state = flit.state;
            mesh_dat_rx_data = flit.data;
            flit_sent(flit);
        end
    end
endfunction

// SNOOPS
function automatic bit snoop_blocked(line_address_t line);
    MeshRequest request;
    if (!busy_lines.exists(line)) return 0;
    request = busy_lines[line];
    return request.opcode == OP_READ_UNIQUE && request.completion_started && !request.acked;
endfunction

function automatic void arm_snoop_plans();
    foreach (snoop_plans[i]) begin
        SnoopPlan plan = snoop_plans[i];
        if (plan.after_completion && busy_lines.exists(plan.line) && busy_lines[plan.line].opcode == OP_READ_UNIQUE &&
            busy_lines[plan.line].completion_done) begin
            plan.after_completion = 0;
            plan.not_before = busy_lines[plan.line].completion_edge + plan.delay;
        end
    end
endfunction

function automatic void send_snoop();
    mesh_snp_rx_valid = 0;
    arm_snoop_plans();
    if (home_credits[SNP] == 0 || snoop_by_txnid.size() >= 128) return;
    foreach (snoop_plans[i]) begin
        SnoopPlan plan = snoop_plans[i];
        if (plan.not_before <= now && !snoop_blocked(plan.line)) begin
            Snoop snoop = new;
            while (snoop_by_txnid.exists(next_snoop_txnid)) next_snoop_txnid++;
            snoop.txnid = next_snoop_txnid++;
            snoop.opcode = plan.opcode;
            snoop.line = plan.line;
            snoop.sent_edge = now;
            if (owned_lines.exists(plan.line)) begin
                snoop.owned_at_send = 1;
                snoop.owner = owned_lines[plan.line];
            end
            snoop_by_txnid[snoop.txnid] = snoop;
            snoop_log.push_back(snoop);
            snoop_plans.delete(i);
            home_credits[SNP]--;
            snoops_sent++;
            mesh_snp_rx_valid = 1;
            mesh_snp_rx_opcode = snoop.opcode;
            mesh_snp_rx_txnid = snoop.txnid;
            mesh_snp_rx_addr = snoop.line;
            return;
        end
    end
endfunction

// STEP
function automatic void mesh_step();
    take_bridge_data();
    take_bridge_response();
    take_bridge_request();
    deliver_data();
    serve_requests();
    send_home_flits();
    send_snoop();
    grant_transmit_credits();
    take_receive_credits();
endfunction
