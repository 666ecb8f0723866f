import re
import sys
from pathlib import Path

source, target, delay = sys.argv[1:4]
text = Path(source).read_text()

# With --direct, every flop takes the synchronizer's output itself, as they did
# before the node registered its reset.
if sys.argv[4:] == ["--direct"]:
    registered = "  always_ff @(posedge clk_ring) begin\n    reset <= !reset_n;\n  end\n"
    if registered not in text:
        sys.exit("skew_ring_reset: no reset register in " + source)
    text = text.replace(registered, "  assign reset = !reset_n;\n")

# The process that sets ring_clearing takes its reset through a delay, as the far
# end of a buffered reset net would, while every other flop takes it at once.
found = re.search(r"  always_ff @\(posedge clk_ring\) begin\n    if \((\w+)\) begin\n      ring_clearing <= 1'b1;", text)
if not found:
    sys.exit("skew_ring_reset: no ring_clearing process in " + source)
reset = found.group(1)
skewed = (f"  logic {reset}_skewed;\n\n  assign #{delay} {reset}_skewed = {reset};\n\n"
          + found.group(0).replace(f"if ({reset})", f"if ({reset}_skewed)"))
text = "`timescale 1ns/1ps\n" + text[:found.start()] + skewed + text[found.end():]
Path(target).write_text(text)
print(f"skew_ring_reset: ring_clearing takes {reset} {delay} ns late")
