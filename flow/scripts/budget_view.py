# Bank budget view
#
# A copy of the bank's slow timing view in which each functional pin takes its whole budget: an
# input's setup arc leaves the top exactly its share of the period after the mean register
# latency, and an output's clock-to-output arc ends at the bank's share. The top's repair then
# keeps to the budgets that the bank was signed off with, where the real arcs would let it use
# whatever slack the bank leaves. Hold arcs, transitions and the scan pins are kept as written.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", help="the bank's slow timing view")
parser.add_argument("output")
parser.add_argument("--period", type=float, required=True, help="clk_core period, ps")
parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ps")
parser.add_argument("--share", type=float, default=0.5, help="share of the period outside the bank")
parser.add_argument("--margin", type=float, default=0.0, help="taken from the top's share, ps")
parser.add_argument("--insertion", type=float, help="clock insertion in ps, in place of the view's own")
parser.add_argument("--skip", default="scan_in,scan_out,scan_en,test_mode", help="pins kept as written")
args = parser.parse_args()

text = open(args.view).read()
skip = tuple(args.skip.split(","))


def fail(message):
    print(f"budget view: FAIL {message}")
    sys.exit(1)


def pin_blocks(source):
    """Yield (name, start, end) of each pin group, by brace depth."""
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', source):
        depth = 0
        for index in range(match.end() - 1, len(source)):
            if source[index] == "{":
                depth += 1
            elif source[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break
        else:
            fail(f"unbalanced braces in pin {match.group(1)}")


def timing_groups(block):
    """Split a pin group into its timing() groups, as (start, end) offsets."""
    for match in re.finditer(r"timing\(\)\s*\{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1
                    break


def numbers(values):
    return [float(value) for value in values.replace('"', "").replace("\\", "").split(",") if value.strip()]


# Read the bank's clock insertion, which puts its registers on the top's mean
clock = None
for name, start, end in pin_blocks(text):
    block = text[start:end]
    if "clock : true" in block:
        found = re.search(r"max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)", block)
        if not found:
            fail(f"no max_clock_tree_path rise on clock pin {name}")
        clock = (name, float(found.group(1)))
if clock is None:
    fail(f"no clock pin in {args.view}")
clock_pin, insertion = clock
if args.insertion is not None:
    insertion = args.insertion
print(f"budget view: clock pin {clock_pin}, insertion {insertion:.1f} ps at the late corner")

# Budgets, counted from the mean register latency
outside = args.period * args.share - args.margin
inside = args.period * (1 - args.share)
setup_value = args.period - args.uncertainty - outside - insertion
output_value = inside + insertion + args.margin
print(f"budget view: top side {outside:.1f} ps, bank side {inside:.1f} ps; "
      f"setup arc {setup_value:.1f} ps, clock-to-output arc {output_value:.1f} ps at the least load")

edits = []
inputs = outputs = 0
for name, start, end in pin_blocks(text):
    if name == clock_pin or name.startswith(skip):
        continue
    block = text[start:end]
    changed = block
    for group_start, group_end in reversed(list(timing_groups(block))):
        group = block[group_start:group_end]
        if f'related_pin : "{clock_pin}"' not in group:
            continue
        if "timing_type : setup_rising" in group:
            new = re.sub(r'(_constraint\(scalar\)\s*\{\s*values\(")[-\d.]+("\))',
                         lambda found: f"{found.group(1)}{setup_value:.5f}{found.group(2)}", group)
            if new == group:
                fail(f"setup arc of {name} is not a scalar")
            inputs += 1
        elif "timing_type : rising_edge" in group:
            def shift(found):
                delays = numbers(found.group(2))
                offset = output_value - min(delays)
                return found.group(1) + ",".join(f"{delay + offset:.5f}" for delay in delays) + found.group(3)
            new = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\(")([^)]*)("\))',
                         shift, group)
            if new == group:
                fail(f"clock-to-output arc of {name} has no delay table")
            outputs += 1
        else:
            continue
        changed = changed[:group_start] + new + changed[group_end:]
    if changed != block:
        edits.append((start, end, changed))

if not inputs or not outputs:
    fail(f"{inputs} setup arcs and {outputs} clock-to-output arcs found")
for start, end, changed in reversed(edits):
    text = text[:start] + changed + text[end:]
with open(args.output, "w") as file:
    file.write(text)
print(f"budget view: {inputs} setup arcs and {outputs} clock-to-output arcs set, written to {args.output}")
