"""Breaks a copy of the hand-off views so that scripts/check_views.tcl must fail.

Usage: python3 break_views.py VIEWS_DIR DESIGN

Each break matches one rule of expected_failures.txt:
- pins: the LEF loses the PIN block of the first signal pin of the pin order.
- obstructions: the LEF's OBS loses its M3 shapes.
- paths_DESIGN.sdc: the functional SDC sources a file by an absolute path.
- arc_cell_rise, arc_cell_fall: the fast Liberty view is replaced by the slow one, as when a
  fast view is written with both corners loaded.
"""
import pathlib
import re
import shutil
import sys


def fail(message):
    sys.exit(f"break_views: {message}")


views = pathlib.Path(sys.argv[1])
design = sys.argv[2]

lef_path = views / f"{design}.lef"
lef = lef_path.read_text()
pin_lines = [line for line in (views / f"{design}.pins").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
if not pin_lines:
    fail("no pins in the pin order")
pin = pin_lines[0].split()[3]
pin_block = re.compile(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", re.S)
lef, count = pin_block.subn("\n", lef, count=1)
if count != 1:
    fail(f"no PIN block for {pin} in the LEF")
obs = re.search(r"\n  OBS\n(.*?)\n  END\n", lef, re.S)
if not obs:
    fail("no OBS in the LEF")
body, count = re.subn(r"\s*LAYER M3 ;\s*(?:RECT[^;]*;\s*)+", "\n", obs.group(1))
if count == 0:
    fail("no M3 obstruction in the LEF")
lef = lef[:obs.start(1)] + body + lef[obs.end(1):]
lef_path.write_text(lef)

sdc_path = views / f"{design}.sdc"
sdc_path.write_text(sdc_path.read_text() + "source /tmp/outside.sdc\n")

shutil.copyfile(views / f"{design}_slow.lib", views / f"{design}_fast.lib")
print(f"break_views: removed pin {pin} and the M3 obstruction, sourced a file, copied the slow view over the fast one")
