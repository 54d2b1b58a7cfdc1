#!/usr/bin/env python3
# Writes the test inputs of scripts/handoff_corners.py in this folder: a slow model of two output pins, a fast
# model below it, a fast model with the slow delays (the fault that several corners in one session give), a fast
# model that lacks one pin's arcs, and a fast model cut short. Run it here to write them again.

import pathlib

HERE = pathlib.Path(__file__).parent


def table(kind, base, scale):
    rows = [",".join(f"{(base + 10 * i + 30 * j) * scale:.2f}" for j in range(4)) for i in range(3)]
    body = ',\\\n '.join(f'"{row}"' for row in rows)
    return f"""        {kind}(template_1) {{
 values({body});
        }}
"""


def model(name, scale, pins=(("out_a", 400), ("out_b", 420))):
    text = ""
    for pin, base in pins:
        text += f"""    pin("{pin}") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
{table('cell_rise', base, scale)}{table('cell_fall', base - 5, scale)}      }}
    }}
"""
    return f"""/* Test input of scripts/handoff_corners.py: {name}, written by make_fixtures.py */
library (corner_test_{name}) {{
  cell (rxbf) {{
    pin("clk") {{
      direction : input;
      clock : true;
    }}
{text}  }}
}}
"""


(HERE / "slow.lib").write_text(model("slow", 1.0))
(HERE / "fast.lib").write_text(model("fast", 0.55))
(HERE / "fast_with_slow_delays.lib").write_text(model("fast_with_slow_delays", 1.0))
(HERE / "fast_missing_arc.lib").write_text(model("fast_missing_arc", 0.55, pins=(("out_a", 400),)))
cut = model("fast_cut", 0.55)
(HERE / "fast_cut.lib").write_text(cut[:len(cut) * 2 // 3])
