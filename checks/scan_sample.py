#!/usr/bin/env python3
import sys

PORTS = [
    ("input", 1, "clk"), ("input", 1, "csr_clk"), ("input", 1, "rst_n"), ("input", 1, "csr_rst_n"),
    ("input", 128, "s_axis_tdata"), ("input", 5, "s_axis_tuser"), ("input", 1, "s_axis_tlast"),
    ("input", 1, "s_axis_tvalid"), ("output", 1, "s_axis_tready"),
    ("output", 256, "m_axis_tdata"), ("output", 18, "m_axis_tuser"), ("output", 1, "m_axis_tlast"),
    ("output", 1, "m_axis_tvalid"), ("input", 1, "m_axis_tready"),
    ("input", 13, "s_axil_awaddr"), ("input", 1, "s_axil_awvalid"), ("output", 1, "s_axil_awready"),
    ("input", 32, "s_axil_wdata"), ("input", 4, "s_axil_wstrb"), ("input", 1, "s_axil_wvalid"),
    ("output", 1, "s_axil_wready"), ("output", 2, "s_axil_bresp"), ("output", 1, "s_axil_bvalid"),
    ("input", 1, "s_axil_bready"), ("input", 13, "s_axil_araddr"), ("input", 1, "s_axil_arvalid"),
    ("output", 1, "s_axil_arready"), ("output", 32, "s_axil_rdata"), ("output", 2, "s_axil_rresp"),
    ("output", 1, "s_axil_rvalid"), ("input", 1, "s_axil_rready"),
    ("input", 1, "scan_en"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]

# chain lengths, and the cells that a stitched and repaired netlist puts on scan paths
LENGTHS = [9, 12, 7, 10, 11, 8, 12, 6]


def main(path):
    lines = ["module srsce (" + ", ".join(name for _, _, name in PORTS) + ");"]
    for direction, width, name in PORTS:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    cells = []

    def cell(master, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        cells.append(f"  {master} {name} ({connections});")

    # a clock buffer, a clock gate that scan_en opens, and a buffered scan enable
    cell("BUFx4_ASAP7_75t_R", "clock_buffer", A="clk", Y="clk_buffered")
    cell("ICGx1_ASAP7_75t_R", "clock_gate", ENA="s_axis_tvalid", SE="scan_en_buffered", CLK="clk_buffered", GCLK="clk_gated")
    cell("BUFx2_ASAP7_75t_R", "enable_buffer", A="scan_en", Y="scan_en_buffered")

    for chain, length in enumerate(LENGTHS):
        clock = "csr_clk" if chain == 7 else ("clk_gated" if chain % 2 else "clk_buffered")
        cell("BUFx2_ASAP7_75t_R", f"scan_in_buffer_{chain}", A=f"scan_in[{chain}]", Y=f"chain_{chain}_in")
        previous = f"chain_{chain}_in"
        for position in range(length):
            name = f"chain_{chain}_flop_{position}"
            flavour = ["R", "L", "SL"][position % 3]
            si = previous
            if chain == 2 and position == 3:
                cell(f"HB1xp67_ASAP7_75t_{flavour}", f"hold_{chain}_{position}", A=previous, Y=f"{name}_held")
                si = f"{name}_held"
            if chain == 5 and position == 4:
                cell("INVx1_ASAP7_75t_R", f"invert_{chain}_{position}", A=previous, Y=f"{name}_inverted")
                si = f"{name}_inverted"
            cell(f"SDFHx{1 + position % 4}_ASAP7_75t_{flavour}", name,
                 D=f"s_axis_tdata[{(chain * 16 + position) % 128}]", SE="scan_en_buffered", SI=si,
                 CLK=clock, QN=f"{name}_qn")
            previous = f"{name}_qn"
        cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", A=previous, Y=f"scan_out[{chain}]")

    # functional load on a chain flop, which the trace must pass by
    cell("NAND2xp33_ASAP7_75t_R", "functional_gate", A="chain_0_flop_2_qn", B="chain_0_flop_5_qn", Y="s_axis_tready")

    lines += cells
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
