#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--findings")
    parser.add_argument("--gates-as-enables", action="store_true")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int)
    parser.add_argument("--chosen-after-reset", action="store_true")
    parser.add_argument("--trace")
    parser.add_argument("--differences", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the reference's open values are listed, but the netlist must agree whatever they hold
    open_values = []
    if args.findings:
        with open(args.findings) as handle:
            open_values = [line.strip() for line in handle
                           if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in open_values:
        print(f"equivalence: the RTL leaves a value open: {line}")

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + constants + "}")
    if args.gates_as_enables:
        lines.append("clock_gates: as_enables")
    if args.reset:
        lines.append("reset: {" + ", ".join(item.replace("=", ": ") for item in args.reset) + "}")
    if args.reset_cycles is not None:
        lines.append(f"reset_cycles: {args.reset_cycles}")
    if args.chosen_after_reset:
        lines.append("unset_registers: chosen_after_reset")
    if args.trace:
        lines.append(f"trace_vcd: '{args.trace}'")
    if args.differences is not None:
        lines.append(f"max_reported_differences: {args.differences}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
