"""Writes the supply feed points of the static drop analysis into the sign-off configurations.

One bump of each rail sits on every second M9 strap of that rail, counted from the west, and on the
eastmost one, every 50 um along the straps, the two rails staggered by 25 um. Each bump feeds its
strap at three points 7 um apart, where the 16 um pad lies over the core.
"""

import re
import sys

BEGIN = "# feed points: written by flow/feed_points.py from the final DEF, do not edit by hand"
END = "# end of feed points"
BUMP_PITCH_Y = 50.0
FIRST_BUMP_Y = {"VDD": 30.0, "VSS": 55.0}
FEED_OFFSETS = (-7.0, 0.0, 7.0)


def straps(def_text, net):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.M | re.S).group(0)
    body = re.search(r"^\s*- %s .*?;\s*$" % net, section, re.M | re.S)
    if body is None:
        sys.exit("no special net %s in the DEF" % net)
    found = {}
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body.group(0)):
        if x1 not in ("*", x0):
            continue
        top = float(y1) if y1 != "*" else float(y0)
        found[float(x0) / units] = (min(float(y0), top) / units, max(float(y0), top) / units)
    if not found:
        sys.exit("no M9 straps on %s" % net)
    return sorted(found.items())


def points(def_text, net):
    rail = straps(def_text, net)
    chosen = rail[::2]
    if chosen[-1] != rail[-1]:
        chosen.append(rail[-1])
    result = []
    for x, (bottom, top) in chosen:
        y = FIRST_BUMP_Y[net]
        while y + max(FEED_OFFSETS) <= top:
            if y + min(FEED_OFFSETS) >= bottom:
                result.extend((round(x, 3), round(y + offset, 3)) for offset in FEED_OFFSETS)
            y += BUMP_PITCH_Y
    return result


def block(def_text):
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        entries = ['["M9", %g, %.1f]' % point for point in points(def_text, net)]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(entries), 6):
            lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    def_text = open(sys.argv[1]).read()
    text = block(def_text)
    for config in sys.argv[2:]:
        old = open(config).read()
        if BEGIN not in old or END not in old:
            sys.exit("%s has no feed point markers" % config)
        head, rest = old.split(BEGIN, 1)
        tail = rest.split(END, 1)[1]
        open(config, "w").write(head + text + tail)
        print("%s: %s" % (config, ", ".join("%d %s points" % (len(points(def_text, net)), net) for net in ("VDD", "VSS"))))


if __name__ == "__main__":
    main()
