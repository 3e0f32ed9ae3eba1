#!/usr/bin/env python3
"""Writes the two checks of the fetch scheduler's equivalence proof.

reset.v runs both designs from any state in which their registers agree through a
two-cycle reset, after which they must agree on every port and register, and the
new registers must hold the values that scheduler_shadow derives from the old ones.

step.v gives both designs the same old registers and the new registers those
derived values, and requires equal ports now and, one clock later, the same
relation again. Together the two make an induction over every cycle after a reset.

Arguments: the JSON of the two flattened designs with every register exposed
(`expose -dff` for reset.v, `expose -dff -cut` for step.v), the JSON of the
unexposed designs, the tap count, the check (reset or step) and the output file.
"""
import json
import re
import sys

# Registers of one design only; scheduler_shadow gives the new ones from the old.
# The old quotient of the age is left free in the step check, since no new
# register takes its value from it alone.
ONLY_GOLD = r"taps\[\d\]\.scheduler\.age_split_registered\.quot"
ONLY_GATE = r"taps\[\d\]\.scheduler\.(fetchable|base_row|base_bank)"

# Registers that are not reset and follow the read choice. In the first reset cycle
# they still see new registers that the reset has not cleared yet.
NOT_RESET = r"(taps\[\d\]\.scheduler\.)?(queue_slot|queue_advance|set_offset|set_frac|carry_up|carry_down)"


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def shadow(label, source, target, holds, num_taps):
    def per_tap(signals, register, width):
        parts = []
        for tap in reversed(range(num_taps)):
            name = f"taps[{tap}].scheduler.{register}"
            parts.append(signals[name] if name in signals else f"{width}'d0")
        return "{" + ", ".join(parts) + "}"

    return f"""    scheduler_shadow {label} (
        .cycle_phase({source['cycle_phase']}),
        .cycle_row({source['cycle_row']}),
        .read_limit({source['read_limit']}),
        .age({per_tap(source, 'age', 8)}),
        .age_quot_registered({per_tap(source, 'age_split_registered.quot', 6)}),
        .age_rem_registered({per_tap(source, 'age_split_registered.rem', 2)}),
        .pending_age({per_tap(source, 'pending_age', 8)}),
        .pending_age_quot({per_tap(source, 'pending_age_quot', 6)}),
        .pending_age_rem({per_tap(source, 'pending_age_rem', 2)}),
        .fetchable({per_tap(target, 'fetchable', num_taps + 5)}),
        .base_row({per_tap(target, 'base_row', 6)}),
        .base_bank({per_tap(target, 'base_bank', 2)}),
        .ranges_hold({holds})
    );
"""


def conjunction(terms):
    return " &\n        ".join(terms) if terms else "1'b1"


def main():
    design, interface, num_taps, check, out = sys.argv[1:6]
    num_taps = int(num_taps)
    modules = json.load(open(design))["modules"]
    original = ports(json.load(open(interface))["modules"]["gold"])
    gold = ports(modules["gold"])
    gate = ports(modules["gate"])
    inputs = sorted(n for n, (d, _) in original.items() if d == "input")
    outputs = sorted(n for n, (d, _) in original.items() if d == "output")
    gold_registers = sorted(n for n, (d, _) in gold.items() if n not in original and d == "output")
    gate_registers = sorted(n for n, (d, _) in gate.items() if n not in original and d == "output")
    shared = [n for n in gold_registers if n in gate_registers]
    only_gold = [n for n in gold_registers if n not in gate_registers]
    only_gate = [n for n in gate_registers if n not in gold_registers]

    errors = [f"register {n} of the old design has no counterpart" for n in only_gold if not re.fullmatch(ONLY_GOLD, n)]
    errors += [f"register {n} of the new design has no counterpart" for n in only_gate if not re.fullmatch(ONLY_GATE, n)]
    errors += [f"{n} differs in width" for n in shared + inputs + outputs if gold[n] != gate.get(n)]
    if errors:
        sys.exit("\n".join(errors))

    state = {n: f"state_{i}" for i, n in enumerate(gold_registers)}
    gold_out = {n: f"gold_{i}" for i, n in enumerate(outputs + gold_registers)}
    gate_out = {n: f"gate_{i}" for i, n in enumerate(outputs + gate_registers)}
    derived = {n: f"derived_{i}" for i, n in enumerate(only_gate)}
    derived_now = {n: f"derived_now_{i}" for i, n in enumerate(only_gate)}

    lines = ["module miter ("]
    declarations = [f"    input wire [{original[n][1] - 1}:0] {escaped(n)}" for n in inputs]
    if check == "step":
        declarations += [f"    input wire [{gold[n][1] - 1}:0] {w}" for n, w in state.items()]
    lines.append(",\n".join(declarations))
    lines.append(");\n")
    if check == "step":
        lines += [f"    // {w}: {n}" for n, w in state.items()]
        lines.append("")
    for table, widths in ((gold_out, gold), (gate_out, gate), (derived, gate), (derived_now, gate)):
        if table is derived_now and check != "step":
            continue
        lines += [f"    wire [{widths[n][1] - 1}:0] {w};  // {n}" for n, w in table.items()]
    lines.append("    wire ranges_hold;")
    lines.append("    wire ranges_hold_now;\n")

    for side, registers, table in (("gold", gold_registers, gold_out), ("gate", gate_registers, gate_out)):
        connections = [f"        .{escaped(n)}({escaped(n)})" for n in inputs]
        if check == "step":
            for n in registers:
                source = state[n] if n in state else derived_now[n]
                connections.append(f"        .{escaped(n + '.i')}({source})")
        connections += [f"        .{escaped(n)}({table[n]})" for n in outputs + registers]
        lines.append(f"    {side} {side}_design (\n" + ",\n".join(connections) + "\n    );\n")

    # New registers from the old design's registers as they are now
    lines.append(shadow("shadow", gold_out, derived, "ranges_hold", num_taps))
    if check == "step":
        lines.append(shadow("shadow_now", state, derived_now, "ranges_hold_now", num_taps))
    else:
        lines.append("    assign ranges_hold_now = 1'b1;\n")

    def equal(names, left=gold_out, right=gate_out):
        return conjunction([f"({left[n]} == {right[n]})" for n in names])

    lines.append(f"    wire ports_equal = {equal(outputs)};")
    lines.append(f"    wire state_equal = {equal(shared)};")
    lines.append(f"    wire reset_state_equal = {equal([n for n in shared if not re.fullmatch(NOT_RESET, n)])};")
    lines.append(f"    wire derived_equal = {equal(only_gate, derived, gate_out)};\n")

    if check == "reset":
        lines.append("""    // The first cycle starts from any state in which the registers of both designs
    // agree. No LMS update may arrive in the second cycle of the reset, as in the top,
    // where the minimum reset (40 ns) is far longer than the two transport stages of
    // the updates.
    reg [1:0] startup = 2'd2;

    always @(posedge clk) begin
        if (startup != 2'd0) begin
            startup <= startup - 2'd1;
        end
    end

    always @(*) begin
        if (startup != 2'd0) begin
            assume (core_reset);
        end
        if (startup == 2'd2) begin
            assume (state_equal);
        end
        if (startup == 2'd1) begin
            assume (update_valid == '0);
            assert (reset_state_equal);
            assert (derived_equal);
            assert (ranges_hold);
        end
        if (startup == 2'd0) begin
            assert (ports_equal);
            assert (state_equal);
            assert (derived_equal);
            assert (ranges_hold);
        end
    end
""")
    else:
        lines.append("""    // In the first step the old registers are free within their ranges, and the new
    // ones hold the values derived from them. One clock later both designs hold their
    // next values, which must be related in the same way.
    reg second = 1'b0;

    always @(posedge clk) begin
        second <= 1'b1;
    end

    always @(*) begin
        if (!second) begin
            assume (ranges_hold_now);
            assert (ports_equal);
        end else begin
            assert (state_equal);
            assert (derived_equal);
            assert (ranges_hold);
        end
    end
""")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"{check}: {len(inputs)} inputs, {len(outputs)} outputs, {len(shared)} shared registers, "
          f"{len(only_gold)} old only, {len(only_gate)} new only")


main()
