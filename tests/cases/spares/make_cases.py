#!/usr/bin/env python3
import argparse
import pathlib

SITE = 54
ROW_HEIGHT = 270
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# CLUSTERS
# kind: master, width in nm, input pins
KINDS = {
    "tie": ("TIELOx1_ASAP7_75t_R", 162, []),
    "inv0": ("INVx1_ASAP7_75t_R", 162, ["A"]),
    "inv1": ("INVx1_ASAP7_75t_R", 162, ["A"]),
    "nand2": ("NAND2xp5_ASAP7_75t_R", 216, ["A", "B"]),
    "nor2": ("NOR2xp33_ASAP7_75t_R", 216, ["A", "B"]),
    "oai22": ("OAI22xp5_ASAP7_75t_R", 324, ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2xp5_ASAP7_75t_R", 486, ["A", "B"]),
    "buf": ("BUFx2_ASAP7_75t_R", 270, ["A"]),
    "hold": ("HB1xp67_ASAP7_75t_R", 216, ["A"]),
    "flop": ("SDFHx1_ASAP7_75t_L", 1350, ["CLK", "D", "SE", "SI"]),
}
CLUSTER_WIDTH = sum(width for _, width, _ in KINDS.values())


def snap(value, grid, origin=0):
    return origin + (value - origin) // grid * grid


class Layout:
    def __init__(self, design, width, height):
        self.design, self.width, self.height = design, width, height
        self.rows, self.components, self.pins, self.blockages = [], [], [], []
        self.nets = {}

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def cell(self, name, master, x, y, status="PLACED", orient="N"):
        self.components.append(f"  - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def pin(self, name, direction, x, y, use="SIGNAL"):
        self.pins.append(f"  - {name} + NET {name} + DIRECTION {direction} + USE {use} + LAYER M4 ( -36 -36 ) ( 36 36 ) "
                         f"+ PLACED ( {x} {y} ) N ;")
        self.connect(name, f"PIN {name}")

    # Rows from y0 to y1 between x0 and x1, cut around boxes as the flow cuts them
    def fill_rows(self, x0, x1, y0, y1, cuts):
        for y in range(y0, y1 - ROW_HEIGHT + 1, ROW_HEIGHT):
            spans = [(x0, x1)]
            for cut_x0, cut_y0, cut_x1, cut_y1 in cuts:
                if cut_y0 < y + ROW_HEIGHT and cut_y1 > y:
                    spans = [piece for start, end in spans
                             for piece in ((start, min(end, snap(cut_x0, SITE, x0))), (max(start, -snap(-cut_x1, SITE, -x0)), end))
                             if piece[1] - piece[0] >= SITE]
            orient = "N" if (y - y0) // ROW_HEIGHT % 2 == 0 else "FS"
            for start, end in spans:
                self.rows.append(f"ROW row_{len(self.rows)} asap7sc7p5t {start} {y} {orient} DO {(end - start) // SITE} BY 1 STEP {SITE} 0 ;")

    # Ten cells side by side from (x, y), every input on the tie cell's net
    def cluster(self, name, x, y, left_out=()):
        low = f"{name}_low"
        for kind, (master, width, inputs) in KINDS.items():
            if kind not in left_out:
                self.cell(f"{name}_{kind}", master, x, y)
                if kind == "tie":
                    self.connect(low, f"{name}_{kind} L")
                self.connect(low, *(f"{name}_{kind} {pin}" for pin in inputs))
            x += width

    # A scan flop tied like a spare but named outside the prefix
    def idle_flop(self, x, y):
        self.cell("idle_tie", KINDS["tie"][0], x, y)
        self.cell("idle_flop", KINDS["flop"][0], x + 162, y)
        self.connect("idle_low", "idle_tie L", *(f"idle_flop {pin}" for pin in KINDS["flop"][2]))

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        lines += self.rows
        lines += [f"COMPONENTS {len(self.components)} ;"] + self.components + ["END COMPONENTS"]
        if self.pins:
            lines += [f"PINS {len(self.pins)} ;"] + self.pins + ["END PINS"]
        if self.blockages:
            lines += [f"BLOCKAGES {len(self.blockages)} ;"] + self.blockages + ["END BLOCKAGES"]
        lines.append(f"NETS {len(self.nets)} ;")
        for net, pins in self.nets.items():
            use = " + USE CLOCK" if net in ("clk", "leaf_clk") else ""
            lines.append(f"  - {net} " + " ".join(f"( {pin} )" for pin in pins) + f"{use} ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


# PARTITION FLOORPLAN
# A 60.48 um square partition with one stand-in RAM in its south-west corner
# (2 um halo), a chain of two flops and nine clusters on the 20 um grid. The
# corner cluster sits just north of the halo.
def engine(variant):
    layout = Layout("ltj_engine", 60480, 60480)
    core = (1080, 59400)
    ram = (1080, 1080, 1080 + 8100, 1080 + 9900)
    halo = (ram[0] - 2000, ram[1] - 2000, ram[2] + 2000, ram[3] + 2000)
    layout.fill_rows(core[0], core[1], core[0], core[1], [halo])
    layout.cell("bank", "stand_in_ram", ram[0], ram[1], "FIXED")

    # Scan chain
    for name, y in (("clk", 30240), ("scan_en", 40500), ("scan_in[0]", 45900), ("scan_out[0]", 51300)):
        layout.pin(name, "OUTPUT" if name.startswith("scan_out") else "INPUT", 60480, y, "CLOCK" if name == "clk" else "SIGNAL")
    layout.cell("chain_first", KINDS["flop"][0], 40014, snap(45000, ROW_HEIGHT, 1080))
    layout.cell("chain_second", KINDS["flop"][0], 40014, snap(50000, ROW_HEIGHT, 1080))
    layout.connect("clk", "chain_first CLK", "chain_second CLK")
    layout.connect("scan_en", "chain_first SE", "chain_second SE")
    layout.connect("scan_in[0]", "chain_first SI")
    layout.connect("chain_link", "chain_first QN", "chain_second SI")
    layout.connect("scan_out[0]", "chain_second QN")

    # Clusters
    for column in range(3):
        for row in range(3):
            name = f"spare_x{column}_y{row}"
            if variant == "removed" and (column, row) == (2, 1):
                continue
            x = snap(11080 + 20000 * column - CLUSTER_WIDTH // 2, SITE, core[0])
            y = snap(11080 + 20000 * row, ROW_HEIGHT, core[0])
            if (column, row) == (0, 0) and variant != "removed":
                y = snap(halo[3], ROW_HEIGHT, core[0]) + ROW_HEIGHT
            layout.cluster(name, x, y, ["nor2"] if variant == "removed" and (column, row) == (0, 2) else [])
    if variant == "misnamed":
        layout.idle_flop(30024, snap(40000, ROW_HEIGHT, 1080))
    return layout.text()


# TOP FLOORPLAN
# Four 30 x 40 um stand-in partitions around a 50 um spine and 10 um
# channels, the keep-out a quarter of the height below the north edge, and
# eight clusters on the 25 um grid of the spine. One is moved into the
# keep-out and one into the east channel.
PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ltj_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.9 19.964 30 20.036 ;
    END
  END clk
END ltj_engine

END LIBRARY
"""


def top():
    layout = Layout("saltpan_ltj", 114320, 94320)
    places = {"u_engine3": (2160, 2160, "N"), "u_engine0": (2160, 52160, "FS"),
              "u_engine1": (82160, 52160, "S"), "u_engine2": (82160, 2160, "FN")}
    for name, (x, y, orient) in places.items():
        layout.cell(name, "ltj_engine", x, y, "FIXED", orient)
    keepout = (47160, 60740, 67160, 80740)
    layout.blockages.append("  - PLACEMENT RECT ( {} {} ) ( {} {} ) ;".format(*keepout))
    for layer in KEEPOUT_LAYERS:
        layout.blockages.append(f"  - LAYER {layer} RECT ( {keepout[0]} {keepout[1]} ) ( {keepout[2]} {keepout[3]} ) ;")
    layout.fill_rows(33210, 81108, 2160, 92160, [keepout])

    moved = {(0, 3): (57160, 70740), (1, 1): (95000, 47160)}
    for column in range(2):
        for row in range(4):
            x, y = moved.get((column, row), (32160 + 12500 + 25000 * column, 2160 + 12500 + 25000 * row))
            layout.cluster(f"spare_x{column}_y{row}", snap(x - CLUSTER_WIDTH // 2, SITE, 33210), snap(y, ROW_HEIGHT, 2160))
    return layout.text()


# CLOCK TREE
# The small partition of the clock check's own cases, with an unconnected
# cluster, a spare flop that an ECO has put on the clock, and a tied scan
# flop named outside the prefix.
def clock():
    layout = Layout("ltj_engine", 10800, 10800)
    for name, direction, y, use in (("clk", "INPUT", 5400, "CLOCK"), ("d", "INPUT", 7000, "SIGNAL"),
                                    ("q_first", "OUTPUT", 8000, "SIGNAL"), ("q_second", "OUTPUT", 9000, "SIGNAL")):
        layout.pin(name, direction, 10800, y, use)
    layout.cell("root", "BUFx4f_ASAP7_75t_R", 9018, 5400)
    layout.cell("first_flop", "DFFHQNx1_ASAP7_75t_R", 7992, 5940)
    layout.cell("second_flop", "DFFHQNx1_ASAP7_75t_R", 7992, 4860)
    layout.cell("spare_x1_y0_flop", KINDS["flop"][0], 5022, 4860)
    layout.connect("clk", "root A")
    layout.connect("leaf_clk", "root Y", "first_flop CLK", "second_flop CLK", "spare_x1_y0_flop CLK")
    layout.connect("d", "first_flop D", "second_flop D", "spare_x1_y0_flop D")
    layout.connect("q_first", "first_flop QN")
    layout.connect("q_second", "second_flop QN")
    layout.cluster("spare_x0_y0", 1026, 1080)
    layout.idle_flop(1026, 2160)
    return layout.text()


# SCAN FLUSH
# One chain of three flops, the middle one a spare that an ECO has put on
# the chain, an unconnected cluster, and a tied scan flop named outside the
# prefix.
def scan():
    cells = [" TIELOx1_ASAP7_75t_R data_tie (.L(data_low));"]
    for name, data_in, data_out in (("chain_first", "scan_in[0]", "chain_link"), ("spare_x1_y0_flop", "chain_link", "spare_link"),
                                    ("chain_second", "spare_link", "scan_out[0]")):
        cells.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK(clk),\n    .D(data_low),\n    .QN({data_out}),\n    .SE(scan_en),\n"
                     f"    .SI({data_in}));")
    for kind, (master, _, inputs) in KINDS.items():
        pins = ["L(spare_x0_y0_low)"] if kind == "tie" else [f"{pin}(spare_x0_y0_low)" for pin in inputs]
        cells.append(f" {master} spare_x0_y0_{kind} (" + ",\n    ".join(f".{pin}" for pin in pins) + ");")
    cells.append(" TIELOx1_ASAP7_75t_R idle_tie (.L(idle_low));")
    cells.append(" SDFHx1_ASAP7_75t_L idle_flop (" + ",\n    ".join(f".{pin}(idle_low)" for pin in KINDS["flop"][2]) + ");")
    wires = ["chain_link", "spare_link", "data_low", "spare_x0_y0_low", "idle_low"]
    return ("module ltj_engine (clk,\n    scan_en,\n    test_mode,\n    scan_in,\n    scan_out);\n"
            " input clk;\n input scan_en;\n input test_mode;\n input [0:0] scan_in;\n output [0:0] scan_out;\n\n"
            + "".join(f" wire {wire};\n" for wire in wires) + "\n" + "\n".join(cells) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = {"engine_misnamed.def": engine("misnamed"), "engine_removed.def": engine("removed"), "top_misplaced.def": top(),
             "stand_in_partition.lef": PARTITION_LEF, "clock_misnamed.def": clock(), "scan_misnamed.v": scan()}
    for name, text in cases.items():
        (arguments.out / name).write_text(text)


main()
