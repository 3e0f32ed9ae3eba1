// Clock-gate enables of floating_ffe against the reference model, bound into the testbench

`include "ffe_params.vh"

module floating_ffe_gates;

    timeunit 1ps;
    timeprecision 1ps;

    localparam integer MAX_CLK_LINES = 8192;
    localparam integer MAX_PCLK_LINES = 1024;
    localparam integer NUM_TAPS = `FFE_NUM_TAPS;

    localparam integer TILE_GATE = 0;
    localparam integer ACCUMULATOR_GATE = 1;
    localparam integer COMMAND_GATE = 2;
    localparam integer SNAPSHOT_GATE = 3;
    localparam integer BANK_GATE = 4;
    localparam integer SLOT_GATE = 5;
    localparam integer ROW_GATE = 6;
    localparam integer UNKNOWN_GATE = 7;
    localparam integer GATE_KINDS = 8;

    // Model's events
    // Line k of gates_clk.hex tells what the model did at rising clk edge k: bit 0 known,
    // bit 1 core reset, bit 2 handshake cycle A, and per tap three bits from bit 3 on (set
    // latched with its contribute bit, load, update). Line m of gates_pclk.hex tells the
    // same of pclk edge m: bit 0 known, bit 1 APB reset, and from bit 2 on one more than
    // the bank of a write whose handshake ends. Each word is one hex digit wider than its
    // line, preset with its top bit, as in the bench.
    logic [15:0] gates_clk [0:MAX_CLK_LINES];
    logic [11:0] gates_pclk [0:MAX_PCLK_LINES];

    // Bound gates
    // Counters start at their declaration, since the probes register at time 0.
    string gate_path [$];
    integer gate_kind [$];
    integer gate_unit [$];
    integer gates_bound [0:GATE_KINDS-1] = '{default: 0};
    integer gate_samples [0:GATE_KINDS-1] = '{default: 0};
    integer gate_differing [0:GATE_KINDS-1] = '{default: 0};
    integer shown = 0;
    integer setup_errors = 0;
    bit clk_done = 1'b0;
    bit pclk_done = 1'b0;

    // Expected state of the sampled edge
    event clk_gate_sample;
    event pclk_gate_sample;
    integer gate_clk_line;
    integer gate_pclk_line;
    bit [NUM_TAPS-1:0] tile_judged;
    bit [NUM_TAPS-1:0] tile_open;
    bit [NUM_TAPS-1:0] accumulator_judged;
    bit [NUM_TAPS-1:0] accumulator_open;
    bit handshake_judged;
    bit command_open;
    bit snapshot_open;
    bit bank_judged;
    bit apb_in_reset;
    integer written_bank;

    task automatic complain(input string text);
        if (shown < 12) begin
            $display("%s", text);
        end
        shown++;
    endtask

    task automatic setup_error(input string text);
        $display("gate check setup error: %s", text);
        setup_errors++;
    endtask

    function automatic string gate_title(input integer kind);
        case (kind)
            TILE_GATE: return "tile pipeline gate";
            ACCUMULATOR_GATE: return "accumulator gate";
            COMMAND_GATE: return "command gate";
            SNAPSHOT_GATE: return "snapshot gate";
            BANK_GATE: return "APB register bank gate";
            SLOT_GATE: return "word-queue slot gate";
            ROW_GATE: return "alignment-row gate";
            default: return "gate of unknown name";
        endcase
    endfunction

    function automatic integer gate_count(input integer kind);
        case (kind)
            TILE_GATE: return 8 * NUM_TAPS;
            ACCUMULATOR_GATE: return NUM_TAPS;
            COMMAND_GATE: return 1;
            SNAPSHOT_GATE: return 1;
            BANK_GATE: return 4 * NUM_TAPS + 1;
            SLOT_GATE: return NUM_TAPS * (NUM_TAPS + 3);
            ROW_GATE: return 32;
            default: return 0;
        endcase
    endfunction

    function automatic integer find(input string text, input string word);
        for (int i = 0; i + word.len() <= text.len(); i++) begin
            if (text.substr(i, i + word.len() - 1) == word) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic integer index_after(input string text, input string word);
        integer at;
        at = find(text, word);
        return at < 0 ? -1 : text.substr(at + word.len(), text.len() - 1).atoi();
    endfunction

    // A probe's path ends in the cell's instance name, and a flattened copy of a level
    // prints the same path as its hierarchy, so mutant runs bind by the same names.
    function automatic integer add_gate(input string probe_path);
        string path;
        integer kind;
        integer unit;
        path = probe_path.substr(0, probe_path.len() - 12);
        kind = UNKNOWN_GATE;
        unit = 0;
        if (find(path, ".tap_gate.icg") >= 0 && find(path, "u_tile") >= 0) begin
            kind = TILE_GATE;
            unit = index_after(path, "taps[");
        end else if (find(path, ".accumulator_gate.icg") >= 0) begin
            kind = ACCUMULATOR_GATE;
            unit = index_after(path, "taps[");
        end else if (find(path, ".command_gate.icg") >= 0) begin
            kind = COMMAND_GATE;
        end else if (find(path, ".snapshot_gate.icg") >= 0) begin
            kind = SNAPSHOT_GATE;
        end else if (find(path, ".bank_gate.icg") >= 0) begin
            kind = BANK_GATE;
            unit = index_after(path, "bank_gates[");
        end else if (find(path, ".slot_gate.icg") >= 0) begin
            kind = SLOT_GATE;
        end else if (find(path, ".row_gate.icg") >= 0) begin
            kind = ROW_GATE;
        end
        if ((kind == TILE_GATE || kind == ACCUMULATOR_GATE) && (unit < 0 || unit >= NUM_TAPS)) begin
            kind = UNKNOWN_GATE;
        end
        if (kind == BANK_GATE && (unit < 0 || unit > 4 * NUM_TAPS)) begin
            kind = UNKNOWN_GATE;
        end
        gate_path.push_back(path);
        gate_kind.push_back(kind);
        gate_unit.push_back(unit);
        gates_bound[kind]++;
        return gate_path.size() - 1;
    endfunction

    function automatic string level_state(input integer bound, input integer count);
        string state;
        state = "incomplete";
        if (bound == count) begin
            state = "checked";
        end else if (bound == 0) begin
            state = "not bound";
        end
        return state;
    endfunction

    // Vectors
    task automatic load_gates();
        string folder;
        integer clk_lines;
        integer pclk_lines;
        folder = floating_ffe_tb.case_folder;
        clk_lines = floating_ffe_tb.clk_lines;
        pclk_lines = floating_ffe_tb.pclk_lines;
        for (int i = 0; i <= MAX_CLK_LINES; i++) begin
            gates_clk[i] = {1'b1, 15'd0};
        end
        for (int i = 0; i <= MAX_PCLK_LINES; i++) begin
            gates_pclk[i] = {1'b1, 11'd0};
        end
        $readmemh({folder, "gates_clk.hex"}, gates_clk);
        $readmemh({folder, "gates_pclk.hex"}, gates_pclk);
        if (gates_clk[clk_lines - 1][15] || !gates_clk[clk_lines][15]) begin
            setup_error($sformatf("gates_clk.hex does not hold %0d lines", clk_lines));
        end
        if (gates_pclk[pclk_lines - 1][11] || !gates_pclk[pclk_lines][11]) begin
            setup_error($sformatf("gates_pclk.hex does not hold %0d lines", pclk_lines));
        end
    endtask

    function automatic bit clk_known(input integer k);
        return k >= 0 && k < floating_ffe_tb.clk_lines && gates_clk[k][0];
    endfunction

    // Expected gates of an edge
    // A tile registers its reset, so it is in reset one cycle after the core. A word
    // whose set was latched at F3 in cycle t enters F8 to F13 at edges t + 5 to t + 10.
    task automatic expect_clk_gates(input integer k);
        bit history_known;
        gate_clk_line = k;
        history_known = 1'b1;
        for (int j = 5; j <= 10; j++) begin
            history_known &= clk_known(k - j);
        end
        handshake_judged = clk_known(k);
        command_open = gates_clk[k][1] | gates_clk[k][2];
        snapshot_open = gates_clk[k][2];
        for (int tap = 0; tap < NUM_TAPS; tap++) begin
            accumulator_judged[tap] = clk_known(k);
            accumulator_open[tap] = gates_clk[k][1] | gates_clk[k][3 * tap + 4] | gates_clk[k][3 * tap + 5];
            tile_judged[tap] = clk_known(k - 1) && (gates_clk[k - 1][1] || history_known);
            tile_open[tap] = clk_known(k - 1) && gates_clk[k - 1][1];
            for (int j = 5; j <= 10; j++) begin
                if (clk_known(k - j) && gates_clk[k - j][3 * tap + 3]) begin
                    tile_open[tap] = 1'b1;
                end
            end
        end
        -> clk_gate_sample;
    endtask

    task automatic expect_pclk_gates(input integer m);
        gate_pclk_line = m;
        apb_in_reset = gates_pclk[m][1];
        bank_judged = gates_pclk[m][0];
        written_bank = integer'(gates_pclk[m][10:2]) - 1;
        -> pclk_gate_sample;
    endtask

    // Judging one probe
    // Every gate's test enable must follow scan_en, including the gates without a cycle rule.
    task automatic judge_gate(input integer index, input bit on_pclk, input logic enable, input logic test_enable);
        integer kind;
        integer unit;
        bit judged;
        bit open;
        string domain;
        kind = gate_kind[index];
        unit = gate_unit[index];
        if ((kind == BANK_GATE) != on_pclk) begin
            return;
        end
        judged = 1'b0;
        open = 1'b0;
        case (kind)
            TILE_GATE: begin
                judged = tile_judged[unit];
                open = tile_open[unit];
            end
            ACCUMULATOR_GATE: begin
                judged = accumulator_judged[unit];
                open = accumulator_open[unit];
            end
            COMMAND_GATE: begin
                judged = handshake_judged;
                open = command_open;
            end
            SNAPSHOT_GATE: begin
                judged = handshake_judged;
                open = snapshot_open;
            end
            BANK_GATE: begin
                judged = bank_judged;
                open = apb_in_reset || written_bank == unit;
            end
            default: ;
        endcase
        if (judged) begin
            gate_samples[kind]++;
        end
        if (test_enable !== floating_ffe_tb.scan_en || (judged && enable !== open)) begin
            domain = "clk";
            if (on_pclk) begin
                domain = "pclk";
            end
            gate_differing[kind]++;
            complain($sformatf("gate mismatch in %s line %0d, %s %s: enable %b, expected %b; test enable %b, expected %b",
                               domain, on_pclk ? gate_pclk_line : gate_clk_line, gate_title(kind),
                               gate_path[index], enable, judged ? open : enable, test_enable, floating_ffe_tb.scan_en));
        end
    endtask

    // Sampling
    // Each edge is sampled 1 ps ahead, where the bench compares the ports.
    initial begin
        #1;
        if (floating_ffe_tb.setup_errors == 0) begin
            load_gates();
            fork
                begin
                    for (integer k = 1; k < floating_ffe_tb.clk_lines; k++) begin
                        #(floating_ffe_tb.clk_rise_ps(k) - 1 - $time);
                        expect_clk_gates(k);
                    end
                    clk_done = 1'b1;
                end
                begin
                    for (integer m = 1; m < floating_ffe_tb.pclk_lines; m++) begin
                        #(floating_ffe_tb.pclk_rise_ps(m) - 1 - $time);
                        expect_pclk_gates(m);
                    end
                    pclk_done = 1'b1;
                end
            join
        end
    end

    // Report
    // A level's gates are either all bound or, where the level is a netlist, none.
    final begin
        integer differing;
        integer top_bound;
        integer top_count;
        differing = 0;
        top_bound = 0;
        top_count = 0;
        for (int kind = 0; kind < GATE_KINDS; kind++) begin
            differing += gate_differing[kind];
            if (kind != TILE_GATE && kind != UNKNOWN_GATE) begin
                top_bound += gates_bound[kind];
                top_count += gate_count(kind);
            end
            if (gates_bound[kind] > 0 && kind > BANK_GATE) begin
                $display("gates: %0d of %0d %ss bound, test enable only, %0d differ", gates_bound[kind],
                         gate_count(kind), gate_title(kind), gate_differing[kind]);
            end else if (gates_bound[kind] > 0) begin
                $display("gates: %0d of %0d %ss bound, %0d gate cycles judged, %0d differ", gates_bound[kind],
                         gate_count(kind), gate_title(kind), gate_samples[kind], gate_differing[kind]);
            end
        end
        if (!clk_done || !pclk_done) begin
            setup_error("the vectors were not run to their end");
        end
        if (gates_bound[UNKNOWN_GATE] > 0) begin
            setup_error($sformatf("%0d clock gates have names the check does not know", gates_bound[UNKNOWN_GATE]));
        end
        for (int kind = 0; kind < UNKNOWN_GATE; kind++) begin
            if (kind != TILE_GATE && top_bound > 0 && gates_bound[kind] != gate_count(kind)) begin
                setup_error($sformatf("%0d of %0d %ss are bound", gates_bound[kind], gate_count(kind), gate_title(kind)));
            end
            if (kind <= BANK_GATE && gates_bound[kind] > 0 && gate_samples[kind] == 0) begin
                setup_error($sformatf("no cycle of a %s is judged", gate_title(kind)));
            end
        end
        if (gates_bound[TILE_GATE] != 0 && gates_bound[TILE_GATE] != gate_count(TILE_GATE)) begin
            setup_error($sformatf("%0d of %0d tile pipeline gates are bound", gates_bound[TILE_GATE],
                                  gate_count(TILE_GATE)));
        end
        if (top_bound == 0 && gates_bound[TILE_GATE] == 0) begin
            setup_error("no clock gate is bound");
        end
        $display("gate check: top level %s, tiles %s", level_state(top_bound, top_count),
                 level_state(gates_bound[TILE_GATE], gate_count(TILE_GATE)));
        if (setup_errors == 0 && differing == 0) begin
            $display("GATE CHECK PASS");
        end else begin
            $display("GATE CHECK FAIL");
        end
    end

endmodule

// Probe of one ICG cell
module gate_probe (
    input wire enable,
    input wire test_enable
);

    integer index;

    initial begin
        index = floating_ffe_tb.gates.add_gate($sformatf("%m"));
    end

    always @(floating_ffe_tb.gates.clk_gate_sample) begin
        floating_ffe_tb.gates.judge_gate(index, 1'b0, enable, test_enable);
    end

    always @(floating_ffe_tb.gates.pclk_gate_sample) begin
        floating_ffe_tb.gates.judge_gate(index, 1'b1, enable, test_enable);
    end

endmodule

bind floating_ffe_tb floating_ffe_gates gates ();

bind ICGx1_ASAP7_75t_R gate_probe gate_probe (
    .enable(ENA),
    .test_enable(SE)
);
