#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_cases.py  Small layouts with spare groups, good and faulty
# -----------------------------------------------------------------------------
# Generates the DEF cases of the spare map checks into the folder given,
# with a stand-in abstract of d2d_module for the top cases.
import os
import sys

UNITS = 1000
ROW_UM = 0.27
SITE_UM = 0.054

ROLES = [
    ("nand2_0", "NAND2x1_ASAP7_75t_R", "high", ["A", "B"]),
    ("nand2_1", "NAND2x1_ASAP7_75t_R", "high", ["A", "B"]),
    ("nor2_0", "NOR2x1_ASAP7_75t_R", "low", ["A", "B"]),
    ("nor2_1", "NOR2x1_ASAP7_75t_R", "low", ["A", "B"]),
    ("aoi22", "AOI22x1_ASAP7_75t_R", "high", ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1_ASAP7_75t_R", "low", ["A1", "A2", "B1", "B2"]),
    ("inv_0", "INVx2_ASAP7_75t_R", "low", ["A"]),
    ("inv_1", "INVx2_ASAP7_75t_R", "low", ["A"]),
    ("buf", "BUFx4_ASAP7_75t_R", "low", ["A"]),
    ("dff", "SDFHx1_ASAP7_75t_R", "low", ["CLK", "D", "SE", "SI"]),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "high", ["H"]),
    ("tielo", "TIELOx1_ASAP7_75t_R", "low", ["L"]),
]
WIDTHS = {"NAND2x1": 0.324, "NOR2x1": 0.324, "AOI22x1": 0.54, "OAI22x1": 0.54, "INVx2": 0.216,
          "BUFx4": 0.378, "SDFHx1": 1.35, "TIEHIx1": 0.162, "TIELOx1": 0.162}


def units(value_um):
    return round(value_um * UNITS)


def on_row(y_um):
    return round(y_um / ROW_UM) * ROW_UM


def on_site(x_um):
    return round(x_um / SITE_UM) * SITE_UM


class Case:
    def __init__(self, design, die_um):
        self.design = design
        self.die_um = die_um
        self.components = []
        self.nets = {}

    def place(self, name, master, x_um, y_um, fixed=False):
        row = round(on_row(y_um) / ROW_UM)
        orientation = "N" if row % 2 == 0 else "FS"
        kind = "FIXED" if fixed else "PLACED"
        self.components.append(f"- {name} {master} + {kind} ( {units(on_site(x_um))} {units(on_row(y_um))} ) {orientation} ;")

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def group(self, level, column, row, x_um, y_um, leave_out=(), moved_pin=None):
        """moved_pin (role, pin) goes to the other tie net of the group."""
        stem = f"spare_{level}_x{column}_y{row}"
        x = on_site(x_um)
        for role, master, side, pins in ROLES:
            width = WIDTHS[master.split("_")[0]]
            if role in leave_out:
                x += width
                continue
            name = f"{stem}_{role}"
            self.place(name, master, x, y_um)
            x += width
            for pin in pins:
                tie = side
                if moved_pin == (role, pin):
                    tie = "low" if side == "high" else "high"
                self.connect(f"{stem}_{tie}", name, pin)

    def write(self, path):
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.design} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;",
            f"DIEAREA ( 0 0 ) ( {units(self.die_um[0])} {units(self.die_um[1])} ) ;",
            f"COMPONENTS {len(self.components)} ;",
            *(f"    {line}" for line in self.components),
            "END COMPONENTS",
            "SPECIALNETS 2 ;",
            "    - VDD ( * VDD ) + USE POWER ;",
            "    - VSS ( * VSS ) + USE GROUND ;",
            "END SPECIALNETS",
            f"NETS {len(self.nets)} ;",
        ]

        # Connections run over two lines, and every net carries a routed
        # wire whose points look like connections.
        for net, connections in self.nets.items():
            pairs = [f"( {inst} {pin} )" for inst, pin in connections]
            lines.append(f"    - {net} {' '.join(pairs[:3])}")
            if pairs[3:]:
                lines.append(f"      {' '.join(pairs[3:])}")
            lines.append("      + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 1000 2000 ) ( * 3000 )")
            lines.append("      NEW M3 ( 4000 5000 ) ( 6000 * ) ;")
        lines += ["END NETS", "END DESIGN", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


# ---- Module cases -----------------------------------------------------------
# Groups start at (12.96, 19.98) and (42.984, 19.98), with centres near
# (15.27, 20.12) and (45.29, 20.12). The far cell's centre lies midway
# between them and 10 um above, so 25 um from each. The tap, fill, decap
# and macro lie more than 20 um from both, so a pass shows that they are
# left out. The broken group, which has no tie-low cell, serves no cell.
def module_case(leave_out=(), moved_pin=None, far_cell=False, broken_group=False):
    case = Case("d2d_module", (80.0, 60.0))
    case.place("u_slice2", "fakeram7_128x64", 63.0, 38.34, fixed=True)
    case.place("TAP_0", "TAPCELL_ASAP7_75t_R", 0.0, 39.69)
    case.place("FILLER_0", "FILLERxp5_ASAP7_75t_R", 59.4, 0.27)
    case.place("DECAP_0", "DECAPx1_ASAP7_75t_R", 30.0, 39.42)
    cells = [("u_rx_frontend.buffer0", "BUFx2_ASAP7_75t_R", 5.4, 10.8),
             ("u_encoder.inverter0", "INVx1_ASAP7_75t_R", 25.92, 27.0),
             ("u_tx_flit.sequence_q_0", "DFFHQNx1_ASAP7_75t_R", 36.0, 12.15),
             ("u_rx_align.gap", "NAND2xp5_ASAP7_75t_R", 52.92, 29.97),
             ("u_replay_ctl.ack_q_0", "DFFHQNx1_ASAP7_75t_R", 40.0, 12.15)]
    if far_cell:
        cells.append(("u_rx_align.far", "INVx1_ASAP7_75t_R", 30.2, 29.97))
    for name, master, x, y in cells:
        case.place(name, master, x, y)
    case.connect("u_rx_align.gap_n", "u_rx_align.gap", "Y")
    case.connect("u_rx_align.gap_n", "u_replay_ctl.ack_q_0", "D")
    case.group("module", 0, 0, 12.96, 19.98, moved_pin=moved_pin)
    case.group("module", 1, 0, 42.984, 19.98, leave_out=leave_out)
    if broken_group:
        case.group("module", 0, 1, 12.96, 50.22, leave_out=("tielo",))
    return case


# ---- Top case ---------------------------------------------------------------
# One module above the south strip, a group in that strip and two in the
# north strip. The module's centre lies far from every group, so a pass
# shows that it is left out. The far cell lies 25 um east of the second
# north group.
def top_case(far_cell=False):
    case = Case("pibgorn_d2d", (100.0, 137.7))
    case.place("u_module0", "d2d_module", 4.32, 2.7, fixed=True)
    case.place("TAP_0", "TAPCELL_ASAP7_75t_R", 99.0, 0.27)
    cells = [("port_buffer_0", "BUFx2_ASAP7_75t_R", 20.0, 0.54),
             ("port_buffer_1", "HB4xp67_ASAP7_75t_R", 45.0, 1.08),
             ("u_lane0.count_q_0", "DFFHQNx1_ASAP7_75t_R", 10.8, 128.25),
             ("u_lane0.count_q_1", "DFFHQNx1_ASAP7_75t_R", 70.2, 135.0)]
    if far_cell:
        cells.append(("u_lane0.far", "INVx1_ASAP7_75t_R", 84.78, 130.95))
    for name, master, x, y in cells:
        case.place(name, master, x, y)
    case.group("top", 0, 0, 30.0, 0.54)
    case.group("top", 0, 1, 15.012, 130.95)
    case.group("top", 1, 1, 57.564, 130.95)
    return case


ABSTRACT = """VERSION 5.8 ;
MACRO d2d_module
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 79.596 BY 123.390 ;
END d2d_module
END LIBRARY
"""


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = {
        "module_good": module_case(),
        "module_missing_role": module_case(leave_out=("nor2_1",)),
        "module_wrong_net": module_case(moved_pin=("aoi22", "B2")),
        "module_far_cell": module_case(far_cell=True),
        "module_faulty": module_case(far_cell=True, broken_group=True),
        "top_good": top_case(),
        "top_far_cell": top_case(far_cell=True),
    }
    for name, case in cases.items():
        case.write(os.path.join(out, f"{name}.def"))
    with open(os.path.join(out, "d2d_module.lef"), "w") as handle:
        handle.write(ABSTRACT)
    print(f"spare_cases: {len(cases)} layouts in {out}")


if __name__ == "__main__":
    main()
