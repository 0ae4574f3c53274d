#!/usr/bin/env python3
"""Names the trimmer stall behind every bubble of a traced run.

Usage: bubble_causes.py <folder with trace.txt and sim.log> [--each]

A bubble after beat k holds back beat k. The stall cycles of the MAC PDU's
grant (trimming, no decision, command room) before the bubble are taken
from the last one back, one per bubble cycle, and each is named by what the
trimmer waited for. A length wait is named by why the visit started short:
its channel's table in the context, or the read that missed an update. For scratch_bubbles only the bubbles that the run does
not allow are traced, for any other run every bubble inside a MAC PDU.
"""
import collections
import re
import sys

folder = sys.argv[1]
each = "--each" in sys.argv[2:]

state = {}
events = collections.defaultdict(list)
for line in open(f"{folder}/trace.txt"):
    fields = line.split()
    kind, edge = fields[0], int(fields[1])
    if kind != "S":
        events[kind].append((edge, fields))
        continue
    row = dict(zip(fields[2::2], fields[3::2]))
    for key, value in row.items():
        if "/" not in value:
            row[key] = int(value) if value.isdigit() else 0
    slot = [int(x) if x.isdigit() else 0 for x in row["s0"].split("/")]
    row["slot"] = dict(ch=slot[0], count=slot[1], staged=slot[2], rest=slot[3], round2=slot[4])
    following = [int(x) if x.isdigit() else 0 for x in row["nx"].split("/")]
    row["next"] = dict(valid=following[0], ch=following[1], round2=following[2])
    state[edge] = row

# Grants in start order, each from its start to the end of its FINISH
starts = sorted(edge for edge, row in state.items() if row["start"])
grants = []
for start in starts:
    end = start
    while end + 1 in state and not (state[end]["st"] == 2 and state[end + 1]["st"] == 0) and end - start < 5000:
        end += 1
    grants.append((start, end + 1))

issued = {edge: int(f[3]) for edge, f in events["FI"]}
dropped = [(edge, issued.get(edge - 3, -1)) for edge, f in events["FR"] if f[f.index("arrive") + 1] == "0"]
leaves = [(edge, int(f[3])) for edge, f in events["LV"]]
commits = [(edge, int(f[3])) for edge, f in events["CM"]]
counts = [(edge, int(f[3]), int(f[4]), int(f[6]), int(f[8])) for edge, f in events["TC"]]
loads = [(edge, int(f[3]), int(f[9]), int(f[11])) for edge, f in events["LD"]]
publishes = [(edge, int(f[3])) for edge, f in events["PUB"]]
held = [(edge, int(f[3])) for edge, f in events["FH"]]


def visit_start(edge, channel):
    while edge in state:
        row = state[edge]
        if (row["sw"] or row["pr"]) and row["slot"]["ch"] == channel:
            return edge
        edge -= 1
    return None


def context_short(channel, at):
    """Why the context table of the channel was short at a load."""
    before = [edge for edge, c in leaves if c == channel and edge < at]
    left = before[-1] if before else -10**9
    if any(c == channel and left <= edge <= at and why & 4 and new < old for edge, c, old, new, why in counts):
        return "R17", f"a table return lowered its count after the commit of the leave at {left}"
    if any(c == channel and left - 3 <= edge <= left + 3 for edge, c in dropped):
        return "R16", f"fetches of its visit were dropped at the leave at {left}"
    first_commit = [edge for edge, c in commits if c == channel and edge >= left]
    if first_commit and any(c == channel and edge + 1 == first_commit[0] for edge, c in publishes):
        return "publish_at_commit", f"a publish met the commit at {first_commit[0]} and stayed out of the table"
    began = visit_start(left, channel) if left > 0 else None
    if began is not None and any(c == channel and began <= edge <= left for edge, c in held):
        return "fetch_held", f"descriptor writes held back the fetches of its visit from {began} to {left}"
    return "table_short", f"last leave at {left}"


def length_wait(edge, channel):
    start = visit_start(edge, channel)
    if start is None:
        return "table_short", f"no start of the visit of channel {channel} found"
    slot = state[start]["slot"]
    note = f"visit of channel {channel} from {start} with {slot['count']} of {slot['staged']} lengths"
    if slot["rest"] and edge == start + 1:
        return "switch_cut_rest", note + ", its head a cut rest"
    load = [l for l in loads if l[1] == channel and l[0] <= start]
    missed = None
    if load:
        loaded, _, staged, context = load[-1]
        raised = [x for x in counts if x[1] == channel and loaded < x[0] <= start + 1 and x[3] > x[2]]
        if any(x[4] & 1 for x in raised):
            missed = ("R18", f"read at {loaded}, a publish reached the context table after it")
        elif any(x[4] & 4 for x in raised):
            missed = ("table_return_after_load", f"read at {loaded}, a table return reached the context after it")
        if context < min(4, staged):
            root, why = context_short(channel, loaded)
            if root != "table_short" or missed is None:
                also = f"; also {missed[0]}, {missed[1]}" if missed else ""
                return root, note + f", context table at {context} when read at {loaded}: {why}{also}"
    if missed:
        return missed[0], note + ", " + missed[1]
    if any(c == channel and start <= e <= edge for e, c in held):
        return "fetch_held", note + ", descriptor writes held back its fetches"
    return "table_short", note


def stall_cause(edge):
    row = state[edge]
    if row["v"] and not row["cv"]:
        return length_wait(edge, row["ch"])
    if row["v"]:
        return "other", "visit with a head entry and no decision"
    slot = row["slot"]
    target = (slot["ch"], slot["round2"]) if row["sf"] & 1 else None
    if (target is None or slot["staged"] == 0) and row["next"]["valid"]:
        target = (row["next"]["ch"], row["next"]["round2"])
    before = [(e, c) for e, c in leaves if e <= edge]
    last = before[-1] if before else (0, -1)
    if target and target[1]:
        recent = [e for e, c in leaves if c == target[0] and edge - 6 <= e <= edge]
        if recent:
            name = "round_two_return" if target[0] == last[1] else "round_two_end"
            return name, f"channel {target[0]} read for round two after its leave at {recent[-1]}"
    start = max(s for s in starts if s <= edge)
    if edge - start <= 2:
        return "start_switch", f"no read ready for the first leave of the grant started at {start}"
    return "switch_wait", f"no read ready at {edge}, last leave of channel {last[1]} at {last[0]}"


log = open(f"{folder}/sim.log").read()
bubbles = []
if "SCRATCH mac_pdus" in log or "SCRATCH bubble" in log:
    for m in re.finditer(r"SCRATCH bubble cycle (\d+) pdu (\d+) grant \d+ beat (\d+) of \d+ disallowed", log):
        bubbles.append(tuple(int(x) for x in m.groups()))
else:
    bubbles = [(edge, int(f[3]), int(f[5])) for edge, f in events["OB"]]

# Bubble cycles in a row at one beat form one hold-up
holdups = []
for bubble in bubbles:
    if holdups and holdups[-1][-1][1:] == bubble[1:] and holdups[-1][-1][0] == bubble[0] - 1:
        holdups[-1].append(bubble)
    else:
        holdups.append([bubble])

totals = collections.Counter()
for holdup in holdups:
    first, pdu, beat = holdup[0]
    start, end = grants[pdu - 1]
    stalls = [edge for edge in range(start, min(end, first)) if edge in state
              and (state[edge]["st"] == 1 or state[edge]["start"]) and not state[edge]["dec"]
              and state[edge]["room"] and not state[edge]["sp"]][-len(holdup):]
    named = [(None, "no_stall", f"grant trimmed from {start} to {end}")] * (len(holdup) - len(stalls))
    named += [(edge,) + stall_cause(edge) for edge in stalls]
    for (edge, pdu_, beat_), (stall, cause, note) in zip(holdup, named):
        totals[cause] += 1
        if each:
            print(f"BUBBLE {edge} pdu {pdu} beat {beat} cause {cause} stall {stall}: {note}")
for cause, count in sorted(totals.items()):
    print(f"CAUSE {cause} {count}")
print(f"CAUSE total {sum(totals.values())}")
