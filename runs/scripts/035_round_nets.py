# Run 035: the nets that the round routed, from two length lists of
# 035_net_lengths.py (detailed route, round): new nets and nets whose length
# changed, clock nets left out. Writes them as a Tcl list, and sums a
# global route's lengths (report_wire_length -file) over them when given one.
#   python3 035_round_nets.py ROUTE.txt ROUND.txt NETS.lst [GUIDES.txt]
import sys


def lengths(path):
    table = {}
    with open(path) as file:
        for line in file:
            name, length, span, kind = line.split()
            table[name] = (float(length), float(span), kind)
    return table


route = lengths(sys.argv[1])
round_ = lengths(sys.argv[2])
nets = [name for name, (length, span, kind) in round_.items()
        if kind != "CLOCK" and (name not in route or abs(length - route[name][0]) > 0.05)]
with open(sys.argv[3], "w") as out:
    out.write(" ".join("{%s}" % name for name in nets))
print(f"{len(nets)} nets routed in the round, {sum(round_[n][0] for n in nets):.0f} um")

if len(sys.argv) > 4:
    guides = {}
    with open(sys.argv[4]) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "grt:":
                guides[fields[1]] = float(fields[2])
    if not guides:
        sys.exit(f"no grt: lines in {sys.argv[4]}")
    spans = {name: round_[name][1] for name in guides if name in round_}
    print(f"{len(guides)} nets, guides {sum(guides.values()):.0f} um, "
          f"{sum(1 for n, s in spans.items() if guides[n] > 3 * s and guides[n] > 50)} over three times their span and 50 um, "
          f"longest {max(guides.values()):.1f} um")
