#!/usr/bin/env python3
import argparse
import os

LANES = 8
CHAINS = 4

# Each fault is one change to the small top, and the check must reject every one.
FAULTS = {
    "latch": "chain 0 ends on its lockup latch, which then drives scan_out[0]",
    "lockup": "chain 1 passes from the core_clk tree to the ring_clk tree without a lockup latch",
    "order": "chain 2 runs through lane 4 before lane 3",
    "enable": "lane 5 gets scan_en tied low, so its flops load functional data while shifting",
    "twice": "lane 7's scan_out[3] keeps the name of the top's port, which the last flop of chain 3 also drives",
}

PORTS = [
    ("input", "", "bb_frame"), ("input", "", "bb_ready"), ("output", "", "bb_valid"),
    ("input", "", "core_clk"), ("input", "", "core_rst_n"),
] + [("input", "", f"lane_clk_{lane}") for lane in range(LANES)] \
  + [("input", "", f"lane_rst_n_{lane}") for lane in range(LANES)] + [
    ("input", "", "ring_clk"), ("input", "", "ring_rst_n"), ("input", "", "scan_clk"),
    ("input", "", "scan_en"), ("input", "", "test_mode"),
    ("output", "[127:0] ", "bb_data"), ("output", "[2:0] ", "bb_lane"),
] + [("input", "[15:0] ", f"lane_data_{lane}") for lane in range(LANES)] + [
    ("input", "[8:0] ", "ring_in"), ("output", "[8:0] ", "ring_out"),
    ("input", "[3:0] ", "scan_in"), ("output", "[3:0] ", "scan_out"),
]


def lane_order(fault, chain):
    order = list(range(LANES))
    if fault == "order" and chain == 2:
        order[3], order[4] = order[4], order[3]
    return order


def lane_output(fault, lane, chain):
    if fault == "twice" and lane == LANES - 1 and chain == 3:
        return f"scan_out[{chain}]"
    return f"lane{lane}_out_{chain}"


def netlist(fault):
    lines = [f"// Written by checks/scan_shift_cases.py: {FAULTS[fault]}." if fault else
             "// Written by checks/scan_shift_cases.py as the control for its faulty copies."]
    lines.append("module fribourg_ddc (" + ",\n    ".join(name for _, _, name in PORTS) + ");")
    lines += [f" {direction} {width}{name};" for direction, width, name in PORTS]
    lines.append("")

    wires = ["zero", "test_mode_n", "core_gated0_n", "core_gated1_n", "core_clock",
             "ring_gated0_n", "ring_gated1_n", "ring_clock"]
    wires += [f"ring_hop_{lane}_{bit}" for lane in range(1, LANES) for bit in range(9)]
    for chain in range(CHAINS):
        wires += [f"lane{lane}_out_{chain}" for lane in range(LANES)]
        wires += [f"lane{lane}_in_{chain}" for lane in range(1, LANES)]
        wires += [f"core_{chain}_1", f"core_{chain}_2", f"lockup_{chain}"]
    lines += [f" wire {name};" for name in wires]
    lines.append("")

    lines += [
        " TIELOx1_ASAP7_75t_R tie (.L(zero));",
        " INVx1_ASAP7_75t_R u_clk_mux_select (.A(test_mode), .Y(test_mode_n));",
        " NAND2x1_ASAP7_75t_R u_core_clk_mux_gate0 (.A(core_clk), .B(test_mode_n), .Y(core_gated0_n));",
        " NAND2x1_ASAP7_75t_R u_core_clk_mux_gate1 (.A(scan_clk), .B(test_mode), .Y(core_gated1_n));",
        " NAND2x2_ASAP7_75t_R u_core_clk_mux_out (.A(core_gated0_n), .B(core_gated1_n), .Y(core_clock));",
        " NAND2x1_ASAP7_75t_R u_ring_clk_mux_gate0 (.A(ring_clk), .B(test_mode_n), .Y(ring_gated0_n));",
        " NAND2x1_ASAP7_75t_R u_ring_clk_mux_gate1 (.A(scan_clk), .B(test_mode), .Y(ring_gated1_n));",
        " NAND2x2_ASAP7_75t_R u_ring_clk_mux_out (.A(ring_gated0_n), .B(ring_gated1_n), .Y(ring_clock));",
    ]

    # Lane L of chain k reads the hold buffer after the lane before it in that chain's order.
    scan_in = {}
    for chain in range(CHAINS):
        order = lane_order(fault, chain)
        for position, lane in enumerate(order):
            if position == 0:
                scan_in[lane, chain] = f"scan_in[{chain}]"
            else:
                scan_in[lane, chain] = f"lane{lane}_in_{chain}"
                before = order[position - 1]
                lines.append(f" BUFx2_ASAP7_75t_R hold_{before}_{chain} (.A(lane{before}_out_{chain}), "
                             f".Y(lane{lane}_in_{chain}));")
    for lane in range(LANES):
        ring_in = "ring_in" if lane == 0 else "{" + ", ".join(f"ring_hop_{lane}_{bit}" for bit in range(8, -1, -1)) + "}"
        ring_out = "ring_out" if lane == LANES - 1 else \
            "{" + ", ".join(f"ring_hop_{lane + 1}_{bit}" for bit in range(8, -1, -1)) + "}"
        chains_in = ", ".join(scan_in[lane, chain] for chain in range(CHAINS - 1, -1, -1))
        chains_out = ", ".join(lane_output(fault, lane, chain) for chain in range(CHAINS - 1, -1, -1))
        enable = "zero" if fault == "enable" and lane == 5 else "scan_en"
        lines += [
            f" ddc_lane u_lane{lane} (.lane_clk(lane_clk_{lane}),",
            f"    .lane_data(lane_data_{lane}),",
            f"    .lane_rst_n(lane_rst_n_{lane}),",
            "    .ring_clk(ring_clk),",
            f"    .ring_in({ring_in}),",
            f"    .ring_out({ring_out}),",
            "    .ring_rst_n(ring_rst_n),",
            "    .scan_clk(scan_clk),",
            f"    .scan_en({enable}),",
            f"    .scan_in({{{chains_in}}}),",
            f"    .scan_out({{{chains_out}}}),",
            "    .test_mode(test_mode),",
            "    .word_ack(zero),",
            "    .word_data(),",
            "    .word_req());",
        ]

    # The top's own segment: two core_clk flops, the lockup latch, a ring_clk flop at the port.
    for chain in range(CHAINS):
        last_lane = lane_order(fault, chain)[-1]
        lines += [
            f" SDFHx1_ASAP7_75t_R core_{chain}_a (.CLK(core_clock), .D(zero), .SE(scan_en), "
            f".SI({lane_output(fault, last_lane, chain)}), .QN(core_{chain}_1));",
            f" SDFHx1_ASAP7_75t_R core_{chain}_b (.CLK(core_clock), .D(zero), .SE(scan_en), "
            f".SI(core_{chain}_1), .QN(core_{chain}_2));",
        ]
        if fault == "latch" and chain == 0:
            lines.append(f" DLLx1_ASAP7_75t_R scan_lockup_{chain} (.CLK(core_clock), .D(core_{chain}_2), "
                         f".Q(scan_out[{chain}]));")
            continue
        if fault == "lockup" and chain == 1:
            ring_input = f"core_{chain}_2"
        else:
            ring_input = f"lockup_{chain}"
            lines.append(f" DLLx1_ASAP7_75t_R scan_lockup_{chain} (.CLK(core_clock), .D(core_{chain}_2), "
                         f".Q(lockup_{chain}));")
        lines.append(f" SDFHx1_ASAP7_75t_R ring_{chain} (.CLK(ring_clock), .D(zero), .SE(scan_en), "
                     f".SI({ring_input}), .QN(scan_out[{chain}]));")

    lines += [
        " assign bb_valid = zero;",
        " assign bb_lane = 3'h0;",
        " assign bb_data = 128'h0;",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tests", "cases", "scan_shift"))
    parser.add_argument("--control", help="also write the faultless top to this file")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for fault in FAULTS:
        with open(os.path.join(args.out, f"fribourg_ddc_{fault}.v"), "w") as output:
            output.write(netlist(fault))
    if args.control:
        with open(args.control, "w") as output:
            output.write(netlist(None))


if __name__ == "__main__":
    main()
