#!/usr/bin/env python3
# Bad scan order case
import argparse
import os

CHAINS = 17
LENGTH = 4
SWAPPED_CHAIN = 6
SWAPPED = (1, 2)

PORTS = """module mxe (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    op_valid,
    fill_valid,
    fill_first,
    coef_ready,
    ring_in_valid,
    scan_en,
    scan_mode,
    op_ready,
    fill_ready,
    coef_valid,
    coef_last,
    cost_valid,
    ring_out_valid,
    op_data,
    fill_data,
    ring_in_data,
    scan_in,
    coef_data,
    cost_data,
    ring_out_data,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input op_valid;
 input fill_valid;
 input fill_first;
 input coef_ready;
 input ring_in_valid;
 input scan_en;
 input scan_mode;
 output op_ready;
 output fill_ready;
 output coef_valid;
 output coef_last;
 output cost_valid;
 output ring_out_valid;
 input [63:0] op_data;
 input [127:0] fill_data;
 input [7:0] ring_in_data;
 input [16:0] scan_in;
 output [127:0] coef_data;
 output [31:0] cost_data;
 output [7:0] ring_out_data;
 output [16:0] scan_out;
"""


def flop_name(chain, position):
    if chain == CHAINS - 1:
        return f"u_ring.cost_shift[{position}]$_DFFE_PP_"
    return f"u_regfile.g_slice[{chain}].storage[{position}]$_DFF_P_"


def listed_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return f"\\{name} "


class Netlist:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins)
        self.cells.append(f" {master} {name} ({connections});")

    def repair(self, source, sink, chain, hop):
        # Nothing, a buffer, an inverter pair or both between source and sink, by chain and hop
        kinds = ([], ["BUFx2"], ["INVx1", "INVx1"], ["BUFx3", "INVx2", "INVx1"])[(chain + hop) % 4]
        net = source
        for step, kind in enumerate(kinds):
            output = sink if step == len(kinds) - 1 and sink else self.wire(f"scan_{chain}_{hop}_{step}")
            self.cell(f"{kind}_ASAP7_75t_R", f"hold_{chain}_{hop}_{step}", [("A", net), ("Y", output)])
            net = output
        return net


def netlist():
    design = Netlist()
    design.wire("tie_low")
    design.cell("TIELOx1_ASAP7_75t_R", "tie", [("L", "tie_low")])

    # Stitched order, with two flops of one chain swapped
    stitched = {}
    for chain in range(CHAINS):
        stitched[chain] = list(range(LENGTH))
        if chain == SWAPPED_CHAIN:
            first, second = SWAPPED
            stitched[chain][first], stitched[chain][second] = second, first

    # Functional loads on every QN, which the trace must pass by
    loads = {}
    for chain in range(CHAINS):
        for position in range(LENGTH):
            qn = design.wire(f"qn_{chain}_{position}")
            function = design.wire(f"data_{chain}_{position}")
            design.cell("INVx1_ASAP7_75t_R", f"logic_{chain}_{position}", [("A", qn), ("Y", function)])
            loads[(chain, position)] = (qn, function)

    # Flops in stitched order, with repair cells between QN and the next SI
    for chain in range(CHAINS):
        clock = "ring_clk" if chain == CHAINS - 1 else "clk"
        source = f"scan_in[{chain}]"
        for hop, position in enumerate(stitched[chain]):
            si = design.repair(source, None, chain, hop)
            qn, _ = loads[(chain, position)]
            data = loads[((chain + 1) % CHAINS, position)][1]
            design.cell("SDFHx1_ASAP7_75t_R", verilog_name(flop_name(chain, position)),
                        [("CLK", clock), ("D", data), ("SE", "scan_en"), ("SI", si), ("QN", qn)])
            source = qn
        if (chain + LENGTH) % 4:
            design.repair(source, f"scan_out[{chain}]", chain, LENGTH)
        else:
            design.cell("BUFx2_ASAP7_75t_R", f"output_{chain}", [("A", source), ("Y", f"scan_out[{chain}]")])

    lines = [f"// Scan chain {SWAPPED_CHAIN} with two flops swapped against the order list", "", PORTS.rstrip("\n")]
    lines += [f" wire {name};" for name in design.wires]
    lines += [""] + design.cells + ["endmodule", ""]
    return "\n".join(lines)


def chain_list():
    lines = ["# chain clock length first last"]
    for chain in range(CHAINS):
        clock = "ring_clk" if chain == CHAINS - 1 else "clk"
        first, last = listed_name(flop_name(chain, 0)), listed_name(flop_name(chain, LENGTH - 1))
        lines.append(f"{chain} {clock} {LENGTH} {first} {last}")
    return "\n".join(lines) + "\n"


def order_list():
    lines = ["# chain position flop"]
    for chain in range(CHAINS):
        lines += [f"{chain} {position} {listed_name(flop_name(chain, position))}" for position in range(LENGTH)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the netlist, chain list and order list of the bad scan order case")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)), help="folder for the case files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("mxe.v", netlist()), ("scan_chains.txt", chain_list()), ("scan_order.txt", order_list())):
        path = os.path.join(args.out, name)
        with open(path, "w") as file:
            file.write(text)
        print(f"make_case: wrote {path}")


if __name__ == "__main__":
    main()
