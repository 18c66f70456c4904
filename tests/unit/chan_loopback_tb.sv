// Loopback test of lanecodec_chan: bursts sent on tx_in come back through
// phy_rx at several lane offsets and clock phases and must leave rx_out intact.

`timescale 1ps / 1ps

module chan_loopback_tb #(
    parameter int EB_DEPTH = 5
);

    localparam int DFI_PERIOD = 1000;

    // clocks
    logic dfi_clk = 1'b0;
    logic rx_clk = 1'b0;
    int   rx_period = 1000;
    int   rx_phase = 300;
    int   rx_slip = 0;

    always #(DFI_PERIOD / 2) dfi_clk = ~dfi_clk;

    initial begin
        #(rx_phase);
        forever begin
            rx_clk = 1'b1;
            #(rx_period / 2);
            rx_clk = 1'b0;
            #(rx_period - rx_period / 2 + rx_slip);
            rx_slip = 0;
        end
    end

    // design
    logic         dfi_rst_n = 1'b0;
    logic         rx_rst_n = 1'b0;
    logic         tx_in_valid = 1'b0;
    logic [255:0] tx_in_data = '0;
    logic         phy_tx_en;
    logic [335:0] phy_tx_sym;
    logic         phy_rx_valid = 1'b0;
    logic [335:0] phy_rx_sym = '0;
    logic         rx_out_valid;
    logic [255:0] rx_out_data;
    logic         rx_out_crc_err;
    logic         rx_out_code_err;
    logic [2:0]   rx_out_lost;
    logic [39:0]  cfg_lane_offset = '0;
    logic         cfg_req = 1'b0;
    logic         cfg_ack;
    logic [3:0]   scan_out;

    lanecodec_chan #(
        .EB_DEPTH (EB_DEPTH)
    ) u_chan (
        .dfi_clk         (dfi_clk),
        .rx_clk          (rx_clk),
        .dfi_rst_n       (dfi_rst_n),
        .rx_rst_n        (rx_rst_n),
        .tx_in_valid     (tx_in_valid),
        .tx_in_data      (tx_in_data),
        .phy_tx_en       (phy_tx_en),
        .phy_tx_sym      (phy_tx_sym),
        .phy_rx_valid    (phy_rx_valid),
        .phy_rx_sym      (phy_rx_sym),
        .rx_out_valid    (rx_out_valid),
        .rx_out_data     (rx_out_data),
        .rx_out_crc_err  (rx_out_crc_err),
        .rx_out_code_err (rx_out_code_err),
        .rx_out_lost     (rx_out_lost),
        .cfg_lane_offset (cfg_lane_offset),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'b0000),
        .scan_out        (scan_out)
    );

    int errors = 0;

    task automatic fail(string message);
        $error("%s", message);
        errors++;
    endtask

    // reference coder: CRC-8 (0x07), d[255] first, started at 0xFF (the
    // plan, section Symbol coding)
    function automatic logic [7:0] reference_crc(logic [255:0] data);
        logic [7:0] crc;
        crc = 8'hFF;
        for (int i = 255; i >= 0; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    function automatic logic [335:0] reference_symbols(logic [255:0] data);
        logic [263:0] frame;
        logic [335:0] symbols;
        int           value;
        int           high;
        int           low;
        int           trits [7];
        frame = {data, reference_crc(data)};
        for (int g = 0; g < 24; g++) begin
            value = int'(frame[11 * g +: 11]);
            high = value / 81;
            low = value % 81;
            trits = '{high / 9, high / 3 % 3, high % 3, low / 27, low / 9 % 3, low / 3 % 3, low % 3};
            for (int k = 0; k < 7; k++) begin
                symbols[14 * g + 2 * k +: 2] = 2'(trits[k]);
            end
        end
        return symbols;
    endfunction

    // transmit: the bench plays the top's send stage
    logic [255:0] sent [$];
    logic [255:0] sent_data [$];
    logic [335:0] sent_symbols [$];
    time          sent_times [$];

    // Inputs change a little after the edge, as from a register, so no
    // simulator can order them before the edge's own reads.
    localparam int HOLD = 10;

    task automatic send(logic [255:0] data);
        @(posedge dfi_clk);
        sent_times.push_back($time);
        #(HOLD);
        tx_in_valid <= 1'b1;
        tx_in_data <= data;
        sent.push_back(data);
    endtask

    task automatic send_idle();
        @(posedge dfi_clk);
        #(HOLD);
        tx_in_valid <= 1'b0;
        tx_in_data <= {8{$urandom}};
    endtask

    int tx_checked = 0;

    always @(posedge dfi_clk) begin
        if (phy_tx_en) begin
            if (sent.size() == 0) begin
                fail("phy_tx_en with no burst sent");
            end else begin
                logic [255:0] data;
                time          start;
                data = sent.pop_front();
                start = sent_times.pop_front();
                if (phy_tx_sym !== reference_symbols(data)) begin
                    fail($sformatf("phy_tx_sym wrong for burst %h", data));
                end
                // driven after edge k+1, so on phy_tx after edge k+4
                if ($time - start != 4 * DFI_PERIOD) begin
                    fail($sformatf("transmit latency %0t, expected %0d", $time - start, 4 * DFI_PERIOD));
                end
                sent_data.push_back(data);
                sent_symbols.push_back(phy_tx_sym);
                tx_checked++;
            end
        end
    end

    // receive: the bench plays the top's rx_cap register
    typedef struct {
        logic [335:0] symbols;
        logic [255:0] data;
        bit           bad_code;
        bit           bad_crc;
        bit           timed;
    } burst_t;

    burst_t       expected [$];
    time          arrival [$];
    logic [335:0] previous_burst;
    bit           previous_valid = 0;
    logic [4:0]   offsets [8];

    function automatic logic [335:0] rx_word(bit valid, logic [335:0] head, bit tail_valid,
                                             logic [335:0] tail);
        logic [335:0] word;
        word = {11{$urandom}};
        for (int lane = 0; lane < 8; lane++) begin
            for (int s = 0; s < 21; s++) begin
                if (s >= offsets[lane] && valid) begin
                    word[42 * lane + 2 * s +: 2] = head[42 * lane + 2 * (s - offsets[lane]) +: 2];
                end
                if (s < offsets[lane] && tail_valid) begin
                    word[42 * lane + 2 * s +: 2] = tail[42 * lane + 2 * (21 - offsets[lane] + s) +: 2];
                end
            end
        end
        return word;
    endfunction

    task automatic receive(bit valid, burst_t burst);
        @(posedge rx_clk);
        #(HOLD);
        phy_rx_valid <= valid;
        phy_rx_sym <= rx_word(valid, burst.symbols, previous_valid, previous_burst);
        previous_valid = valid;
        previous_burst = burst.symbols;
        if (valid) begin
            expected.push_back(burst);
            arrival.push_back($time - HOLD);
        end
    endtask

    task automatic receive_idle(int cycles);
        burst_t none;
        none.symbols = '0;
        repeat (cycles) begin
            receive(0, none);
        end
    endtask

    // rx_out monitor
    int   received = 0;
    int   lost_total = 0;
    int   latency_min = 1 << 30;
    int   latency_max = 0;
    bit   allow_loss = 0;

    always @(posedge dfi_clk) begin
        if (rx_out_lost != 0) begin
            if (!allow_loss) begin
                fail($sformatf("%0d bursts reported lost", rx_out_lost));
            end
            lost_total += rx_out_lost;
            repeat (rx_out_lost) begin
                if (expected.size() != 0) begin
                    void'(expected.pop_front());
                    void'(arrival.pop_front());
                end
            end
        end
        if (rx_out_valid) begin
            if (expected.size() == 0) begin
                fail("rx_out_valid with no burst expected");
            end else begin
                burst_t burst;
                int     latency;
                burst = expected.pop_front();
                // rx_out was loaded at the previous edge
                latency = int'($time - DFI_PERIOD - arrival.pop_front());
                if (burst.timed) begin
                    latency_min = latency < latency_min ? latency : latency_min;
                    latency_max = latency > latency_max ? latency : latency_max;
                end
                if (!burst.bad_code && rx_out_data !== burst.data) begin
                    fail($sformatf("rx_out_data %h, expected %h", rx_out_data, burst.data));
                end
                if (rx_out_code_err !== burst.bad_code) begin
                    fail($sformatf("rx_out_code_err %b, expected %b", rx_out_code_err, burst.bad_code));
                end
                if (!burst.bad_code && rx_out_crc_err !== burst.bad_crc) begin
                    fail($sformatf("rx_out_crc_err %b, expected %b", rx_out_crc_err, burst.bad_crc));
                end
            end
            received++;
        end
    end

    // lane offsets
    task automatic load_offsets(logic [4:0] lane_offsets [8]);
        offsets = lane_offsets;
        @(posedge dfi_clk);
        #(HOLD);
        for (int lane = 0; lane < 8; lane++) begin
            cfg_lane_offset[5 * lane +: 5] <= lane_offsets[lane];
        end
        cfg_req <= 1'b1;
        @(posedge dfi_clk);
        #(HOLD);
        cfg_req <= 1'b0;
        @(posedge dfi_clk);
        if (cfg_ack !== 1'b0) begin
            fail("cfg_ack high in the cycle after cfg_req");
        end
        wait_ack();
    endtask

    task automatic wait_ack();
        int cycles;
        cycles = 0;
        while (cfg_ack !== 1'b1) begin
            @(posedge dfi_clk);
            cycles++;
            if (cycles > 100) begin
                fail("cfg_ack never rose");
                return;
            end
        end
    endtask

    task automatic drain();
        receive_idle(20);
        if (expected.size() != 0) begin
            fail($sformatf("%0d bursts never left rx_out", expected.size()));
            expected.delete();
            arrival.delete();
        end
    endtask

    function automatic burst_t good_burst(logic [255:0] data);
        burst_t burst;
        burst.data = data;
        burst.symbols = reference_symbols(data);
        burst.bad_code = 0;
        burst.bad_crc = 0;
        burst.timed = 1;
        return burst;
    endfunction

    // A stream of bursts, back to back where gap is 0. A phase slip leaves one
    // burst of backlog in a back-to-back stream, so only spaced bursts are timed.
    task automatic stream(int count, int gap);
        burst_t burst;
        for (int i = 0; i < count; i++) begin
            burst = good_burst({8{$urandom}});
            burst.timed = gap > 0;
            receive(1, burst);
            receive_idle(gap);
        end
    endtask

    logic [4:0] offset_sets [4][8] = '{
        '{5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0, 5'd0},
        '{5'd7, 5'd7, 5'd7, 5'd7, 5'd7, 5'd7, 5'd7, 5'd7},
        '{5'd20, 5'd20, 5'd20, 5'd20, 5'd20, 5'd20, 5'd20, 5'd20},
        '{5'd0, 5'd7, 5'd20, 5'd1, 5'd13, 5'd19, 5'd5, 5'd11}
    };

    initial begin
        burst_t burst;
        int     accounted;

        // both resets together, then the first lane-offset handshake
        repeat (12) @(posedge dfi_clk);
        dfi_rst_n <= 1'b1;
        rx_rst_n <= 1'b1;
        receive_idle(12);
        if (phy_tx_en !== 1'b0 || rx_out_valid !== 1'b0 || cfg_ack !== 1'b0) begin
            fail("outputs not idle after reset");
        end
        load_offsets(offset_sets[0]);

        // transmit: all zeros, d[0] alone, random, isolated and back to back
        if (reference_crc('0) != 8'hF5 || reference_crc(256'd1) != 8'hF2) begin
            fail("reference CRC wrong");
        end
        send('0);
        send(256'd1);
        send_idle();
        send({8{$urandom}});
        send_idle();
        send_idle();
        send('1);
        for (int i = 0; i < 19; i++) begin
            send({8{$urandom}});
        end
        send_idle();
        repeat (6) @(posedge dfi_clk);
        if (tx_checked != 23 || sent.size() != 0) begin
            fail($sformatf("%0d bursts checked on phy_tx, %0d missing", tx_checked, sent.size()));
        end

        // the symbols held between bursts
        begin
            logic [335:0] held;
            held = phy_tx_sym;
            repeat (3) @(posedge dfi_clk);
            if (phy_tx_sym !== held) begin
                fail("phy_tx_sym changed while phy_tx_en was low");
            end
        end

        // loopback of the transmitted symbols at every offset set and some phases
        for (int set = 0; set < 4; set++) begin
            load_offsets(offset_sets[set]);
            foreach (sent_symbols[i]) begin
                burst.symbols = sent_symbols[i];
                burst.data = sent_data[i];
                burst.bad_code = 0;
                burst.bad_crc = 0;
                burst.timed = 1;
                receive(1, burst);
                receive_idle(i % 3);
            end
            drain();
        end

        received = 0;
        for (int set = 0; set < 4; set++) begin
            load_offsets(offset_sets[set]);
            stream(15, 0);
            rx_slip = -250;
            stream(15, 0);
            receive_idle(4);
            stream(10, 1);
            stream(5, 3);
            drain();
        end
        if (received != 4 * 45) begin
            fail($sformatf("%0d bursts received, expected %0d", received, 4 * 45));
        end

        // illegal symbol, unused code and CRC error
        load_offsets(offset_sets[3]);
        burst = good_burst({8{$urandom}});
        burst.symbols[14 * 5 + 6 +: 2] = 2'b11;
        burst.bad_code = 1;
        receive(1, burst);
        burst = good_burst({8{$urandom}});
        burst.symbols[14 * 9 +: 6] = {2'b10, 2'b10, 2'b10};
        burst.bad_code = 1;
        receive(1, burst);
        burst = good_burst({8{$urandom}});
        burst.symbols[14 * 9 +: 14] = {2'b10, 2'b01, 2'b10, 2'b00, 2'b01, 2'b10, 2'b10};
        burst.bad_code = 1;
        receive(1, burst);
        burst = good_burst('0);
        burst.symbols[14 * 12 + 12 +: 2] = 2'b10;
        burst.data[11 * 12 + 1 - 8] = 1'b1;
        burst.bad_crc = 1;
        receive(1, burst);
        stream(3, 0);
        drain();

        $display("latency from rx_cap to rx_out: %0d to %0d ps", latency_min, latency_max);
        if (latency_min <= 7 * DFI_PERIOD || latency_max > 8 * DFI_PERIOD) begin
            fail("receive latency outside 7 to 8 cycles");
        end

        // rx_clk faster than dfi_clk: every burst is read or reported lost
        allow_loss = 1;
        received = 0;
        lost_total = 0;
        rx_period = 900;
        receive_idle(4);
        stream(100, 0);
        receive_idle(30);
        expected.delete();
        arrival.delete();
        accounted = received + lost_total;
        $display("rx_clk at 900 ps: %0d read, %0d lost", received, lost_total);
        if (accounted != 100 || lost_total == 0) begin
            fail($sformatf("fast rx_clk: %0d read and %0d lost of 100", received, lost_total));
        end
        rx_period = 1000;
        allow_loss = 0;
        receive_idle(10);

        // rx reset alone: cfg_ack falls, the handshake is repeated, and the
        // stream resumes
        rx_rst_n <= 1'b0;
        receive_idle(10);
        rx_rst_n <= 1'b1;
        expected.delete();
        arrival.delete();
        receive_idle(4);
        if (cfg_ack !== 1'b0) begin
            fail("cfg_ack high after an rx reset");
        end
        receive_idle(20);
        load_offsets(offset_sets[1]);
        stream(10, 0);
        drain();

        // an rx reset while a lane-offset request is on its way: the partition
        // sends the request again by itself
        offsets = offset_sets[3];
        @(posedge dfi_clk);
        #(HOLD);
        for (int lane = 0; lane < 8; lane++) begin
            cfg_lane_offset[5 * lane +: 5] <= offsets[lane];
        end
        cfg_req <= 1'b1;
        @(posedge dfi_clk);
        #(HOLD);
        cfg_req <= 1'b0;
        rx_rst_n <= 1'b0;
        receive_idle(10);
        rx_rst_n <= 1'b1;
        wait_ack();
        stream(10, 0);
        drain();

        // dfi reset alone
        @(posedge dfi_clk);
        dfi_rst_n <= 1'b0;
        repeat (10) @(posedge dfi_clk);
        dfi_rst_n <= 1'b1;
        receive_idle(20);
        if (cfg_ack !== 1'b0) begin
            fail("cfg_ack high after a dfi reset");
        end
        load_offsets(offset_sets[2]);
        stream(10, 0);
        drain();

        if (errors == 0) begin
            $display("chan_loopback_tb: 1 passed, 0 failed");
        end else begin
            $display("chan_loopback_tb: 0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
