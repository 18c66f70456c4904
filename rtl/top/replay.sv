// Replay controller of one channel. Every normal write stays in the data and
// tag SRAMs until the device acknowledges it, and a record bit follows each
// burst to phy_tx and down a delay line to the registered error flag. A flag on
// a recorded departure drops the record of everything in flight and offers the
// unacknowledged entries again on sch_wrp, oldest first. The SRAM output
// registers hold the notice, so a transfer loads the send stage and reads the
// next entry at the same edge.

module replay #(
    parameter int ENTRIES = 64  // full threshold, the SRAMs always hold 64
) (
    input  logic         clk,
    input  logic         rst_n,
    // rst_n one pipeline stage earlier: it clears the port's notice valid
    // register in the cycle before rst_n clears the logic behind the port, so
    // that no transfer completes at the edge of that reset
    input  logic         port_rst_n,
    input  logic         scan_en,

    // write port
    input  logic         take_normal,
    input  logic         in_normal,
    input  logic [255:0] in_data,
    input  logic [23:0]  in_tag,

    // device flag and registers
    input  logic         err_flag,
    input  logic [5:0]   err_latency,
    input  logic         err_latency_load,
    input  logic [3:0]   retry_limit,

    // scheduler
    output logic         sch_wrp_valid,
    input  logic         sch_wrp_ready,
    output logic [23:0]  sch_wrp_tag,
    output logic         sch_fault,

    // partition
    output logic         tx_in_valid,
    output logic [255:0] tx_in_data,

    // write port hold for the next cycle, and idle for a latency change
    output logic         replay_hold,
    output logic         replay_idle
);

    localparam int TAP_MAX = 48;

    logic [9:0]   write_count;
    logic [9:0]   ack_count;
    logic [6:0]   stored;
    logic [6:0]   stored_next;
    logic [3:0]   fail_count;
    logic         replay_active;
    logic [9:0]   read_ptr;
    logic [3:0]   notice_check;
    logic [255:0] ram_data;
    logic [27:0]  ram_tag;

    // departure record
    logic               in_recorded;
    logic               send_recorded;
    logic [1:0]         partition_recorded;
    logic [TAP_MAX:0]   departed;
    logic               tap;
    logic               tap_next;

    always_comb begin
        tap_next = 1'b0;
        for (int latency = 1; latency <= TAP_MAX; latency++)
            if (err_latency == 6'(latency))
                tap_next = departed[latency];
    end

    // tap decision
    logic acked;
    logic failed;
    logic limit_hit;

    assign acked = tap & ~err_flag;
    assign failed = tap & err_flag;
    // A limit of 0 turns the limit off (ECO 2): a failing burst is replayed
    // however often it fails, and the count of failures in a row goes on,
    // modulo 16, until a burst is acknowledged. A non-zero limit written later
    // is compared with that count at the next failure.
    assign limit_hit = failed & (retry_limit != 4'd0) & ({1'b0, fail_count} + 5'd1 >= {1'b0, retry_limit});

    // notices
    logic take;
    logic check_bad;
    logic reads_done;
    logic ending;
    logic read_enable;
    logic replay_send;

    assign take = sch_wrp_valid & sch_wrp_ready;
    assign check_bad = sch_wrp_valid & (ram_tag[27:24] != notice_check);
    assign reads_done = read_ptr == write_count;
    assign ending = take & reads_done;
    assign sch_wrp_tag = ram_tag[23:0];

    // The write accepted in a failure cycle reaches the buffer one cycle
    // later, so the first read waits for that cycle to pass.
    assign read_enable = replay_active & ~failed & ~sch_fault & ~in_normal & ~reads_done
                         & (~sch_wrp_valid | sch_wrp_ready);

    // A notice whose check does not match its pointer raises the fault, and
    // its burst is not sent.
    assign replay_send = take & ~check_bad;

    // control state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_count <= '0;
            ack_count <= '0;
            stored <= '0;
            fail_count <= '0;
            sch_fault <= 1'b0;
            replay_active <= 1'b0;
            read_ptr <= '0;
        end else begin
            write_count <= write_count + {9'd0, in_normal};
            ack_count <= ack_count + {9'd0, acked};
            stored <= stored_next;

            if (acked)
                fail_count <= '0;
            else if (failed)
                fail_count <= fail_count + 4'd1;

            sch_fault <= sch_fault | limit_hit | check_bad;

            // A failure in the cycle of the last transfer restarts the replay.
            if (sch_fault | limit_hit | check_bad)
                replay_active <= 1'b0;
            else if (failed)
                replay_active <= 1'b1;
            else if (ending)
                replay_active <= 1'b0;

            if (failed)
                read_ptr <= ack_count;
            else if (read_enable)
                read_ptr <= read_ptr + 10'd1;

        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n)
            sch_wrp_valid <= 1'b0;
        else
            sch_wrp_valid <= ~failed & ~sch_fault & ~check_bad
                             & (read_enable | (sch_wrp_valid & ~sch_wrp_ready));
    end

    always_ff @(posedge clk) begin
        if (read_enable)
            notice_check <= read_ptr[9:6];
    end

    // A failure drops the record of every burst in flight, including those
    // that move at the failure edge, because all of them are sent again.
    always_ff @(posedge clk) begin
        if (!rst_n || failed) begin
            in_recorded <= 1'b0;
            send_recorded <= 1'b0;
            partition_recorded <= '0;
        end else begin
            in_recorded <= take_normal;
            send_recorded <= (in_normal & in_recorded) | replay_send;
            partition_recorded <= {partition_recorded[0], send_recorded};
        end
    end

    // Records go on shifting past the tap after they have been used. A new
    // latency moves the tap onto them, so the line is cleared when it loads.
    always_ff @(posedge clk) begin
        if (!rst_n || failed || err_latency_load) begin
            departed <= '0;
            tap <= 1'b0;
        end else begin
            departed <= {departed[TAP_MAX-1:0], partition_recorded[1]};
            tap <= tap_next;
        end
    end

    // buffer
    logic       ram_enable;
    logic [5:0] ram_address;

    assign ram_enable = in_normal | read_enable;
    assign ram_address = in_normal ? write_count[5:0] : read_ptr[5:0];

    replay_data_ram u_data_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (in_normal),
        .address    (ram_address),
        .write_data (in_data),
        .read_data  (ram_data)
    );

    replay_tag_ram u_tag_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (in_normal),
        .address    (ram_address),
        .write_data ({write_count[9:6], in_tag}),
        .read_data  (ram_tag)
    );

    // send stage
    logic send_clk;

    always_ff @(posedge clk) begin
        if (!rst_n)
            tx_in_valid <= 1'b0;
        else
            tx_in_valid <= in_normal | replay_send;
    end

    clock_gate u_send_gate (
        .clk         (clk),
        .enable      (in_normal | sch_wrp_valid),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    // Normal writes and notices never meet here, because the port is held
    // from the cycle after a failure until the last notice has transferred.
    always_ff @(posedge send_clk) begin
        tx_in_data <= sch_wrp_valid ? ram_data : in_data;
    end

    // write port hold
    // The buffer count leaves out the write in the input register, so the
    // write taken at the port in this cycle only joins the compare at its end.
    logic full_next;

    always_comb begin
        stored_next = stored;
        if (in_normal & ~acked)
            stored_next = stored + 7'd1;
        else if (~in_normal & acked)
            stored_next = stored - 7'd1;
    end

    assign full_next = (stored_next >= 7'(ENTRIES)) | ((stored_next == 7'(ENTRIES - 1)) & take_normal);

    assign replay_hold = sch_fault | failed | check_bad | (replay_active & ~ending) | full_next;

    // Only used while the port is held, so no write is taken in that cycle.
    assign replay_idle = ~sch_fault & ~replay_active & ~failed & (stored_next == 7'd0);

    // From a random start rst_n can read high before the reset has passed its
    // synchronizer, so the check waits for the first cycle in reset. The flag
    // is set only in an assertion's action, so that synthesis, which drops
    // assertions, never sees it.
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_mark: assert (1'b1) reset_seen <= 1'b1;
            notice_in_reset: assert (!reset_seen || !take);
        end else begin
            send_collision: assert (!reset_seen || !(in_normal && sch_wrp_valid));
        end
    end

endmodule
