// Self-checking testbench of farrow_tile at its own ports, with core resets in traffic

`include "ffe_params.vh"

module farrow_tile_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer CYCLES = 1500;
    localparam longint FIRST_EDGE_PS = 1000;
    localparam integer SHOWN_MISMATCHES = 12;

    // A window at the tile's ports in cycle c is word c + 8, which leaves in cycle
    // c + 12 with the main sample that the tile was given in cycle c + 9.
    localparam integer LATENCY = 12;
    localparam integer MAIN_LATENCY = 3;

    // 40 ns of the core clock
    localparam integer RESET_CYCLES = 44;

    // Ports
    logic                    clk;
    logic                    rst_n;
    logic                    test_mode;
    logic                    scan_en;
    logic [2:0]              scan_in;
    logic [2:0]              scan_out;
    logic [NUM_TAPS*72-1:0]  win_data;
    logic [NUM_TAPS*4-1:0]   win_frac;
    logic [NUM_TAPS*8-1:0]   win_gain;
    logic [NUM_TAPS-1:0]     win_valid;
    logic [59:0]             main_data;
    logic [2:0]              lms_phase;
    logic [59:0]             out_data;
    logic [NUM_TAPS-1:0]     reg_gain_sign;
    logic [NUM_TAPS-1:0]     reg_delay_sign;
    logic [NUM_TAPS-1:0]     reg_valid;

    assign test_mode = 1'b0;
    assign scan_en = 1'b0;
    assign scan_in = 3'b000;

    farrow_tile dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .win_data(win_data),
        .win_frac(win_frac),
        .win_gain(win_gain),
        .win_valid(win_valid),
        .main_data(main_data),
        .lms_phase(lms_phase),
        .out_data(out_data),
        .reg_gain_sign(reg_gain_sign),
        .reg_delay_sign(reg_delay_sign),
        .reg_valid(reg_valid)
    );

    // Stimulus of every cycle
    bit                      reset_plan [0:CYCLES-1];
    logic [NUM_TAPS*72-1:0]  data_plan [0:CYCLES-1];
    logic [NUM_TAPS*4-1:0]   frac_plan [0:CYCLES-1];
    logic [NUM_TAPS*8-1:0]   gain_plan [0:CYCLES-1];
    logic [NUM_TAPS-1:0]     valid_plan [0:CYCLES-1];
    logic [59:0]             main_plan [0:CYCLES-1];
    logic [2:0]              phase_plan [0:CYCLES-1];

    real     period_ns;
    longint  clk_period_ps;
    longint  clk_high_ps;
    int      seed;
    int      random_state;

    // Results
    int shown;
    int setup_errors;
    int words_checked;
    int words_differing;
    int reset_words_checked;
    int after_reset_words_checked;
    int signs_checked;
    int products_added;
    int outputs_saturated;

    task automatic complain(input string text);
        if (shown < SHOWN_MISMATCHES) begin
            $display("%s", text);
        end
        shown++;
    endtask

    // xorshift32, so a seed gives the same stimulus in every simulator
    function automatic int unsigned next_random();
        int unsigned x;
        x = random_state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        random_state = x;
        return x;
    endfunction

    // Gain of at least 64 in magnitude
    function automatic logic [7:0] strong_gain();
        logic [7:0] value;
        value = next_random();
        return value[7] ? {2'b10, value[5:0]} : {2'b01, value[5:0]};
    endfunction

    // Schedule
    task automatic plan_traffic(input int first, input int last, input logic [2:0] phase);
        for (int c = first; c < last; c++) begin
            reset_plan[c] = 1'b0;
            phase_plan[c] = phase;
            for (int sample = 0; sample < NUM_TAPS * 9; sample++) begin
                data_plan[c][8 * sample +: 8] = next_random();
            end
            for (int tap = 0; tap < NUM_TAPS; tap++) begin
                frac_plan[c][4 * tap +: 4] = next_random();
                gain_plan[c][8 * tap +: 8] = next_random();
                valid_plan[c][tap] = (next_random() & 3) != 0;
            end
            for (int phase_index = 0; phase_index < 6; phase_index++) begin
                main_plan[c][10 * phase_index +: 10] = next_random();
            end
        end
    endtask

    // Windows stay valid with strong gains through the reset. In the first four
    // cycles after it the gains stay strong and the windows are marked invalid, as
    // the top presents them, since their sets were latched during the reset.
    task automatic plan_reset(input int first, input int length);
        for (int c = first; c < first + length + 4; c++) begin
            for (int tap = 0; tap < NUM_TAPS; tap++) begin
                gain_plan[c][8 * tap +: 8] = strong_gain();
                valid_plan[c][tap] = c < first + length;
            end
            reset_plan[c] = c < first + length;
        end
    endtask

    task automatic build_plan();
        plan_traffic(0, 400, 3'd2);
        plan_traffic(400, 760, 3'd5);
        plan_traffic(760, 1100, 3'd0);
        plan_traffic(1100, 1180, 3'd4);
        plan_traffic(1180, CYCLES, 3'd1);

        plan_reset(0, RESET_CYCLES);
        plan_reset(380, RESET_CYCLES);
        plan_reset(700, RESET_CYCLES + 1);
        plan_reset(1050, 3 * RESET_CYCLES);
        plan_reset(1300, RESET_CYCLES);
    endtask

    // Farrow arithmetic
    function automatic int interpolate(input logic [71:0] window, input int phase, input logic [3:0] frac);
        int p0;
        int p1;
        int p2;
        int p3;
        int f;
        int n3;
        int n1;
        int c3;
        int c2;
        int c1;
        int c0;
        int t2;
        int t1;
        p3 = $signed(window[8 * phase +: 8]);
        p2 = $signed(window[8 * phase + 8 +: 8]);
        p1 = $signed(window[8 * phase + 16 +: 8]);
        p0 = $signed(window[8 * phase + 24 +: 8]);
        f = int'(frac);

        n3 = -p0 + 3 * p1 - 3 * p2 + p3;
        c3 = (683 * n3 + 8) >>> 4;
        c2 = 128 * (p0 - 2 * p1 + p2);
        n1 = -2 * p0 - 3 * p1 + 6 * p2 - p3;
        c1 = (683 * n1 + 8) >>> 4;
        c0 = 256 * p1;

        t2 = c2 + ((c3 * f) >>> 4);
        t1 = c1 + ((t2 * f) >>> 4);
        return c0 + ((t1 * f) >>> 4);
    endfunction

    function automatic int product(input logic [7:0] gain, input int y);
        int g;
        g = $signed(gain);
        return (g * y + 2048) >>> 12;
    endfunction

    // Expected contribute bits
    // A window given while rst_n is low is never taken. A word that is still in
    // the tile when a reset starts may be dropped or kept, so it is not judged.
    function automatic bit judged(input int c);
        if (reset_plan[c]) begin
            return 1'b1;
        end
        for (int later = c + 1; later <= c + LATENCY && later < CYCLES; later++) begin
            if (reset_plan[later]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic logic [NUM_TAPS-1:0] contributes(input int c);
        return reset_plan[c] ? '0 : valid_plan[c];
    endfunction

    // The signs of a word in flight while lms_phase changes are not judged.
    function automatic bit phase_steady(input int c);
        for (int later = c; later <= c + LATENCY && later < CYCLES; later++) begin
            if (phase_plan[later] != phase_plan[c]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string describe(input int c);
        for (int earlier = c; earlier >= 0 && earlier >= c - 4; earlier--) begin
            if (reset_plan[earlier]) begin
                return earlier == c ? "in reset" : $sformatf("cycle %0d after a reset", c - earlier - 1);
            end
        end
        return "in traffic";
    endfunction

    // Check of the word given in cycle c, which leaves in this cycle
    task automatic check_word(input int c);
        logic [NUM_TAPS-1:0] contribute;
        logic [59:0]         want_data;
        logic [NUM_TAPS-1:0] want_gain_sign;
        logic [NUM_TAPS-1:0] want_delay_sign;
        logic [71:0]         window;
        logic [7:0]          gain;
        logic [15:0]         slope_pair;
        bit                  differs;
        int                  q;
        int                  sum;
        int                  total;
        int                  main_sample;
        int                  y;

        if (!judged(c)) begin
            return;
        end
        contribute = contributes(c);
        q = phase_plan[c];

        for (int phase = 0; phase < 6; phase++) begin
            sum = 0;
            for (int tap = 0; tap < NUM_TAPS; tap++) begin
                if (contribute[tap]) begin
                    y = interpolate(data_plan[c][72 * tap +: 72], phase, frac_plan[c][4 * tap +: 4]);
                    sum += product(gain_plan[c][8 * tap +: 8], y);
                    products_added++;
                end
            end
            main_sample = $signed(main_plan[c + LATENCY - MAIN_LATENCY][10 * phase +: 10]);
            total = sum + main_sample;
            if (total > 511 || total < -512) begin
                outputs_saturated++;
            end
            total = total > 511 ? 511 : total < -512 ? -512 : total;
            want_data[10 * phase +: 10] = total;
        end

        for (int tap = 0; tap < NUM_TAPS; tap++) begin
            window = data_plan[c][72 * tap +: 72];
            gain = gain_plan[c][8 * tap +: 8];
            slope_pair = window[8 * q + 8 +: 16];
            y = interpolate(window, q, frac_plan[c][4 * tap +: 4]);
            want_gain_sign[tap] = y < 0;
            want_delay_sign[tap] = gain[7] ^ ($signed(slope_pair[7:0]) < $signed(slope_pair[15:8]));
        end

        words_checked++;
        if (reset_plan[c]) begin
            reset_words_checked++;
        end else if (c >= 4 && reset_plan[c - 4]) begin
            after_reset_words_checked++;
        end

        differs = 1'b0;
        if (out_data !== want_data) begin
            differs = 1'b1;
            for (int phase = 0; phase < 6; phase++) begin
                if (out_data[10 * phase +: 10] !== want_data[10 * phase +: 10]) begin
                    complain($sformatf("cycle %0d, word given in cycle %0d (%s): out_data phase %0d is %0d, expected %0d",
                                       c + LATENCY, c, describe(c), phase,
                                       $signed(out_data[10 * phase +: 10]), $signed(want_data[10 * phase +: 10])));
                end
            end
        end
        if (reg_valid !== contribute) begin
            differs = 1'b1;
            complain($sformatf("cycle %0d, word given in cycle %0d (%s): reg_valid is %b, expected %b",
                               c + LATENCY, c, describe(c), reg_valid, contribute));
        end
        if (phase_steady(c)) begin
            for (int tap = 0; tap < NUM_TAPS; tap++) begin
                if (contribute[tap]) begin
                    signs_checked++;
                    if (reg_gain_sign[tap] !== want_gain_sign[tap] || reg_delay_sign[tap] !== want_delay_sign[tap]) begin
                        differs = 1'b1;
                        complain($sformatf("cycle %0d, word given in cycle %0d, tap %0d, phase %0d: gain and delay signs are %b%b, expected %b%b",
                                           c + LATENCY, c, tap, q, reg_gain_sign[tap], reg_delay_sign[tap],
                                           want_gain_sign[tap], want_delay_sign[tap]));
                    end
                end
            end
        end
        if (differs) begin
            words_differing++;
        end
    endtask

    // Clock and cycles
    function automatic longint rise_ps(input longint k);
        return FIRST_EDGE_PS + k * clk_period_ps;
    endfunction

    task automatic wait_until(input longint at_ps);
        if (at_ps > $time) begin
            #(at_ps - $time);
        end
    endtask

    task automatic run_clk();
        wait_until(FIRST_EDGE_PS);
        forever begin
            clk = 1'b1;
            #(clk_high_ps);
            clk = 1'b0;
            #(clk_period_ps - clk_high_ps);
        end
    endtask

    task automatic apply_cycle(input int k);
        rst_n = !reset_plan[k];
        win_data = data_plan[k];
        win_frac = frac_plan[k];
        win_gain = gain_plan[k];
        win_valid = valid_plan[k];
        main_data = main_plan[k];
        lms_phase = phase_plan[k];
    endtask

    // Cycle k is applied after rising edge k and sampled at rising edge k + 1.
    // Outputs of cycle k are read one picosecond before that edge.
    task automatic run_cycles();
        apply_cycle(0);
        for (int k = 0; k < CYCLES; k++) begin
            wait_until(rise_ps(k) + clk_high_ps);
            apply_cycle(k);
            wait_until(rise_ps(k + 1) - 1);
            if (k >= LATENCY) begin
                check_word(k - LATENCY);
            end
        end
    endtask

    task automatic watchdog();
        wait_until(rise_ps(CYCLES + 100));
        $display("time out: no verdict after %0d cycles", CYCLES + 100);
        $display("BENCH FAIL");
        $finish;
    endtask

    task automatic report();
        $display("seed %0d: %0d words checked (%0d given in reset, %0d in the four cycles after one), %0d differ",
                 seed, words_checked, reset_words_checked, after_reset_words_checked, words_differing);
        $display("seed %0d: %0d products added, %0d outputs saturated, %0d regressor sign pairs checked",
                 seed, products_added, outputs_saturated, signs_checked);
        if (reset_words_checked == 0 || after_reset_words_checked == 0 || products_added == 0
                || outputs_saturated == 0 || signs_checked == 0) begin
            $display("setup error: a part of the schedule was not checked");
            setup_errors++;
        end
        if (setup_errors == 0 && words_differing == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
    endtask

    initial begin
        clk = 1'b0;
        shown = 0;
        setup_errors = 0;
        words_checked = 0;
        words_differing = 0;
        reset_words_checked = 0;
        after_reset_words_checked = 0;
        signs_checked = 0;
        products_added = 0;
        outputs_saturated = 0;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.903;
        end
        clk_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
        clk_high_ps = clk_period_ps / 2;
        random_state = 32'h9e3779b9 ^ seed;
        build_plan();

        fork
            run_clk();
            watchdog();
        join_none
        run_cycles();
        report();
        $finish;
    end

endmodule
