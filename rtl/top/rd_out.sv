// Read sequencing of one channel. Every burst that leaves the partition, and
// every burst it reports lost, takes the next sequence number and is decided
// in the cycle after it leaves: good bursts go to the four-deep return queue,
// the rest become reissues. Reissues of one cycle are consecutive, so they
// travel as one run, which goes straight to the sch_rrq register or waits,
// taking every later burst, until the register frees.

module rd_out (
    input  logic         clk,
    input  logic         rst_n,
    // rst_n one pipeline stage earlier: it clears the port's return and reissue valid
    // registers in the cycle before rst_n clears the logic behind the port, so
    // that no transfer completes at the edge of that reset
    input  logic         port_rst_n,
    input  logic         scan_en,

    // partition
    input  logic         rx_out_valid,
    input  logic [255:0] rx_out_data,
    input  logic         rx_out_crc_err,
    input  logic         rx_out_code_err,
    input  logic [2:0]   rx_out_lost,

    // scheduler
    output logic         sch_rd_valid,
    input  logic         sch_rd_ready,
    output logic [255:0] sch_rd_data,
    output logic [23:0]  sch_rd_tag,
    output logic         sch_rd_restart,
    output logic         sch_rrq_valid,
    input  logic         sch_rrq_ready,
    output logic [23:0]  sch_rrq_tag,
    output logic [23:0]  sch_rrq_len,

    // restart
    input  logic         rx_back,
    output logic         restart_done
);

    // read input register
    logic         read_valid;
    logic         read_good;
    logic [2:0]   read_lost;
    logic [255:0] read_data;
    logic         read_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_lost <= '0;
        end else begin
            read_valid <= rx_out_valid;
            read_lost <= rx_out_lost;
        end
    end

    always_ff @(posedge clk) begin
        read_good <= ~rx_out_crc_err & ~rx_out_code_err;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rx_out_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= rx_out_data;
    end

    // outcome
    logic [23:0] sequence_number;
    logic [1:0]  fifo_count;
    logic        queue_full;
    logic        run_waiting;
    logic [23:0] run_start;
    logic [23:0] run_len;
    logic        rrq_free;
    logic        returned;
    logic [3:0]  reissued;
    logic [3:0]  arrived;
    logic [23:0] run_total;
    logic [23:0] return_tag;
    logic        rrq_load;
    logic [23:0] rrq_tag_d;
    logic [23:0] rrq_len_d;

    assign queue_full = sch_rd_valid & (fifo_count == 2'd3);
    assign rrq_free = ~sch_rrq_valid | sch_rrq_ready;

    // Lost bursts come first. A good burst behind them joins their run when
    // the run has to wait, which keeps the run consecutive.
    assign returned = read_valid & read_good & ~queue_full & ~run_waiting
                      & (read_lost == 3'd0 | rrq_free);
    assign reissued = {1'b0, read_lost} + {3'd0, read_valid & ~returned};
    assign return_tag = sequence_number + {21'd0, read_lost};

    // Every burst joins a waiting run, so its sum needs no scheduler input.
    assign arrived = {1'b0, read_lost} + {3'd0, read_valid};
    assign run_total = run_len + {20'd0, arrived};

    always_comb begin
        rrq_load = 1'b0;
        rrq_tag_d = sequence_number;
        rrq_len_d = {20'd0, reissued};
        if (run_waiting) begin
            rrq_load = rrq_free;
            rrq_tag_d = run_start;
            rrq_len_d = run_total;
        end else if (reissued != 4'd0) begin
            rrq_load = rrq_free;
        end
    end

    // restart
    logic restart;

    assign restart = rx_back & ~sch_rd_valid & ~sch_rrq_valid & ~run_waiting
                     & ~read_valid & (read_lost == 3'd0);
    assign restart_done = restart;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sequence_number <= '0;
            run_waiting <= 1'b0;
            sch_rd_restart <= 1'b0;
        end else begin
            if (restart)
                sequence_number <= '0;
            else
                sequence_number <= sequence_number + {20'd0, arrived};
            if (run_waiting)
                run_waiting <= ~rrq_free;
            else
                run_waiting <= (reissued != 4'd0) & ~rrq_free;
            sch_rd_restart <= restart;
        end
    end

    always_ff @(posedge clk) begin
        if (!run_waiting) begin
            run_start <= sequence_number;
            run_len <= {20'd0, reissued};
        end else begin
            run_len <= run_total;
        end
    end

    // reissue register
    logic rrq_clk;

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n)
            sch_rrq_valid <= 1'b0;
        else
            sch_rrq_valid <= rrq_load | (sch_rrq_valid & ~sch_rrq_ready);
    end

    clock_gate u_rrq_gate (
        .clk         (clk),
        .enable      (rrq_load),
        .test_enable (scan_en),
        .gated_clk   (rrq_clk)
    );

    always_ff @(posedge rrq_clk) begin
        sch_rrq_tag <= rrq_tag_d;
        sch_rrq_len <= rrq_len_d;
    end

    // return queue: the sch_rd register and three entries behind it
    logic [1:0]   fifo_head;
    logic [1:0]   fifo_tail;
    logic [255:0] fifo_data [3];
    logic [23:0]  fifo_tag [3];
    logic         out_free;
    logic         out_from_fifo;
    logic         out_bypass;
    logic         out_load;
    logic         fifo_write;
    logic         fifo_read;

    assign out_free = ~sch_rd_valid | sch_rd_ready;
    assign out_from_fifo = out_free & (fifo_count != 2'd0);
    assign out_bypass = out_free & (fifo_count == 2'd0) & returned;
    assign out_load = out_from_fifo | out_bypass;
    assign fifo_write = returned & ~out_bypass;
    assign fifo_read = out_from_fifo;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return slot == 2'd2 ? 2'd0 : slot + 2'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sch_rd_valid <= 1'b0;
            fifo_count <= '0;
            fifo_head <= '0;
            fifo_tail <= '0;
        end else begin
            if (!port_rst_n)
                sch_rd_valid <= 1'b0;
            else if (out_free)
                sch_rd_valid <= out_load;
            fifo_count <= fifo_count + {1'b0, fifo_write} - {1'b0, fifo_read};
            if (fifo_read)
                fifo_head <= next_slot(fifo_head);
            if (fifo_write)
                fifo_tail <= next_slot(fifo_tail);
        end
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_fifo
        logic slot_clk;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (fifo_write & (fifo_tail == 2'(slot))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [255:0] slot_data;
        logic [23:0]  slot_tag;

        always_ff @(posedge slot_clk) begin
            slot_data <= read_data;
            slot_tag <= return_tag;
        end

        assign fifo_data[slot] = slot_data;
        assign fifo_tag[slot] = slot_tag;
    end

    logic out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The data select uses only registered state, so the scheduler's ready
    // inputs reach no more than the gate enables and the valid bits.
    always_ff @(posedge out_clk) begin
        if (fifo_count == 2'd0) begin
            sch_rd_data <= read_data;
            sch_rd_tag <= return_tag;
        end else begin
            case (fifo_head)
                2'd0: begin
                    sch_rd_data <= fifo_data[0];
                    sch_rd_tag <= fifo_tag[0];
                end
                2'd1: begin
                    sch_rd_data <= fifo_data[1];
                    sch_rd_tag <= fifo_tag[1];
                end
                default: begin
                    sch_rd_data <= fifo_data[2];
                    sch_rd_tag <= fifo_tag[2];
                end
            endcase
        end
    end

    // From a random start rst_n can read high before the reset has passed its
    // synchronizer, so the check waits for the first cycle in reset. The flag
    // is set only in an assertion's action, so that synthesis, which drops
    // assertions, never sees it.
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_mark: assert (1'b1) reset_seen <= 1'b1;
            return_in_reset: assert (!reset_seen || !(sch_rd_valid && sch_rd_ready));
            reissue_in_reset: assert (!reset_seen || !(sch_rrq_valid && sch_rrq_ready));
        end
    end

endmodule
