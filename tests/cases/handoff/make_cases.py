#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

work = Path(sys.argv[1])

# LIBERTY
# A clock-to-output arc and the clock latency at three corners, each corner
# scaling the same tables.
LIBERTY = """library (case_{corner}) {{
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(slew_load) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("5,20,50");
  }}
  lu_table_template(slew) {{
    variable_1 : input_net_transition;
    index_1("0,40,80");
  }}
  cell (case_block) {{
    pin("clk") {{
      direction : input;
      clock : true;
{latency}    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(slew_load) {{
          values("{a},{b},{c}", \\
                 "{b},{c},{d}", \\
                 "{c},{d},{e}");
        }}
        cell_fall(slew_load) {{
          values("{a},{b},{c}", \\
                 "{b},{c},{d}", \\
                 "{c},{d},{e}");
        }}
      }}
    }}
  }}
}}
"""

LATENCY = """      timing() {{
        timing_type : {kind};
        cell_rise(slew) {{
          values("{a},{b},{c}");
        }}
      }}
"""


def liberty(path, corner, scale, latency=True):
    values = {key: f"{value * scale:.2f}" for key, value in zip("abcde", (100, 120, 150, 190, 240))}
    arcs = ""
    if latency:
        for kind, base in (("min_clock_tree_path", 80), ("max_clock_tree_path", 95)):
            arcs += LATENCY.format(kind=kind, a=f"{base * scale:.2f}", b=f"{(base + 8) * scale:.2f}",
                                   c=f"{(base + 16) * scale:.2f}")
    path.write_text(LIBERTY.format(corner=corner, latency=arcs, **values))


folder = work / "liberty"
folder.mkdir(parents=True, exist_ok=True)
for corner, scale in (("slow", 1.5), ("typical", 1.2), ("fast", 1.0)):
    liberty(folder / f"{corner}.lib", corner, scale)
# Written with several corners loaded, the fast view takes the slow values.
liberty(folder / "fast_as_slow.lib", "fast", 1.5)
liberty(folder / "fast_no_latency.lib", "fast", 1.0, latency=False)

# LEF
LEF = """VERSION 5.8 ;
MACRO case_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 4.9 0.08 5.1 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {q} ;
    END
  END q
  OBS
{obstructions}  END
END case_block
END LIBRARY
"""

folder = work / "lef"
folder.mkdir(parents=True, exist_ok=True)


def obstructions(layers):
    return "".join(f"    LAYER {layer} ;\n     RECT  0 0 20 10 ;\n" for layer in layers)


every = ["M1", "M2", "M3", "M4", "M5"]
(folder / "good.lef").write_text(LEF.format(q="19.92 4.9 20 5.1", obstructions=obstructions(every)))
(folder / "pin_inside.lef").write_text(LEF.format(q="12 4.9 12.08 5.1", obstructions=obstructions(every)))
(folder / "no_m3.lef").write_text(LEF.format(q="19.92 4.9 20 5.1",
                                             obstructions=obstructions(["M1", "M2", "M4", "M5"])))

# GDS
import klayout.db as db

folder = work / "gds"
folder.mkdir(parents=True, exist_ok=True)


def block_layout(empty=False):
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell("case_block")
    if not empty:
        leaf = layout.create_cell("INVx1_ASAP7_75t_R")
        leaf.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 216, 270))
        block.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 20000, 10000))
        block.shapes(layout.layer(20, 0)).insert(db.Box(1000, 1000, 1100, 9000))
        block.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(500, 500))))
    return layout, block


layout, _ = block_layout()
layout.write(str(folder / "block.gds"))


def top_layout(path, empty=False):
    layout, block = block_layout(empty)
    if empty:
        block.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 20000, 10000))
    top = layout.create_cell("case_top")
    for index in range(2):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(index * 30000, 0))))
    layout.write(str(path))


top_layout(folder / "top_good.gds")
# The block at the top is only its outline, as from a LEF view.
top_layout(folder / "top_empty.gds", empty=True)

# CROSSING SESSIONS
TREE = """root\tclk_link\t-\tCLK_LINK\t0.000\t0.000
node\tu_tap/GCLK\tclk_link\tCLK_FAB\t{a}\t{b}\tCLK_SYS\t{a}\t{b}
register\tu_top_reg/CLK\tu_tap/GCLK\tCLK_FAB\t50.000\t55.000
register\tu_port0/u_reg/CLK\tu_tap/GCLK\tCLK_SYS\t60.000\t66.000
register\tu_port0/u_other/CLK\tu_tap/GCLK\tCLK_FAB\t58.000\t61.000
"""
CROSSINGS = """setup\tu_top_reg/QN\tu_port0/u_reg/D\tu_port0/u_reg/CLK\tCLK_FAB\tCLK_SYS\t{setup}
hold\tu_top_reg/QN\tu_port0/u_reg/D\tu_port0/u_reg/CLK\tCLK_FAB\tCLK_SYS\t{hold}
"""
TRANSFERS = """setup\tu_top_reg/QN\tu_port0/u_other/D\tu_port0/u_other/CLK\tCLK_FAB\tCLK_FAB\t300.0
hold\tu_top_reg/QN\tu_port0/u_other/D\tu_port0/u_other/CLK\tCLK_FAB\tCLK_FAB\t30.0
"""


def session(folder, corner, setup, hold):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "session.log").write_text("read case\n")
    (folder / "summary.tsv").write_text("unannotated\t0\nblocks\t1\n")
    (folder / "tree.tsv").write_text(TREE.format(a="10.000", b="12.000"))
    (folder / "crossings.tsv").write_text(CROSSINGS.format(setup=setup, hold=hold))
    (folder / "level_transfers.tsv").write_text(TRANSFERS)
    (folder / "complete").write_text(f"func {corner}\n")


sessions = work / "sessions"
if sessions.exists():
    shutil.rmtree(sessions)
session(sessions / "slow", "slow", "100.0", "20.0")
session(sessions / "fast", "fast", "400.0", "5.0")
for name in ("no_section", "unparsed", "failed_log", "unfinished"):
    shutil.copytree(sessions / "fast", sessions / f"fast_{name}")
(sessions / "fast_no_section" / "level_transfers.tsv").unlink()
with open(sessions / "fast_unparsed" / "crossings.tsv", "a") as stream:
    stream.write("setup\tu_top_reg/QN\tu_port0/u_reg/D\tCLK_FAB\n")
with open(sessions / "fast_failed_log" / "session.log", "a") as stream:
    stream.write("ERROR timing: the timer ended with exit code 1\n")
(sessions / "fast_unfinished" / "complete").unlink()
print(f"make_cases: inputs in {work}")
