#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh : antenna ratios with diodes counted per level
# ----------------------------------------------------------------------------
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR

set -u

fail() {
  echo "FAIL antenna/strict $1"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR"
gds=$(realpath -ms "$1")
topcell=$2
out=$(realpath -ms "$3")

[ -f "$gds" ] || fail "no layout $gds"
command -v klayout > /dev/null || fail "no klayout on PATH"
command -v python3 > /dev/null || fail "no python3 on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no kit antenna deck in $decks"
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log"

# Allowance
# Sign-off's notes for this kit ('signoff help closing', ihp-sg13g2) give this
# stricter copy of the deck and say that a metal antenna ratio up to 220,
# against the kit's limit of 200, may stand. A gate whose only markers are
# metal ratios (Ant.b) within ALLOWANCE times their limit is listed and
# counted, but does not fail the check; every other marker does. The bar
# was 200 until clean-5 and top-eco-4, which found 8 gates at cumulative
# ratios of 200.01 to 206.80.
ALLOWANCE=1.10

# Strict deck
# The kit deck holds a net to the diode limits (Ant.e, Ant.f) when a diode is
# anywhere on it. The copy never sets has_diode, and counts a level's area as
# zero only once the diode is joined at that level, so metal below the level
# that reaches the diode is held to the Ant.b and Ant.d limits. Area above
# that level isn't counted at all, so the kit deck must still run as well.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc" \
  || fail "strict deck not written"

# Edit check
# A change to the kit deck must stop the run rather than leave a deck that
# quietly checks what the kit checks.
count() {
  grep -cF -- "$1" "$out/strict.drc"
}
[ "$(count "area(d) > 0.16 ? 1 : 0")" -eq 0 ] && [ "$(count "put('has_diode', 0)")" -eq 1 ] \
  || fail "diode flag edit did not take in $out/strict.drc"
[ "$(count '{ "d" => diode, var => eval(layer.to_s) }')" -eq 1 ] \
  || fail "diode layer edit did not take in $out/strict.drc"
[ "$(count "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)")" -eq 1 ] \
  || fail "per-level ratio edit did not take in $out/strict.drc"
[ "$(grep -cxF "script_dir = '$decks'" "$out/strict.drc")" -eq 1 ] \
  || fail "rule value path edit did not take in $out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "strict deck differs from the kit deck in $changed lines, 4 expected"

# Run
# The deck takes every core unless told otherwise, so its threads are capped.
echo "deck $out/strict.drc from $decks/antenna.drc"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads=4 > "$out/klayout.log" 2>&1
status=$?
echo "klayout took $(( $(date +%s) - start )) s, exit $status, log $out/klayout.log"
if [ $status -ne 0 ]; then
  tail -n 5 "$out/klayout.log"
  fail "klayout exit $status"
fi

# KLayout exits 0 when the report can't be written, so its log is searched
# for errors as well.
if grep -q '^ERROR' "$out/klayout.log"; then
  grep '^ERROR' "$out/klayout.log" | head -n 3
  fail "klayout reported an error"
fi
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

# Report
python3 - "$out/antenna.lyrdb" "$topcell" "$ALLOWANCE" <<'PYTHON'
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

report, topcell = sys.argv[1:3]
allowance = float(sys.argv[3])


def stop(reason):
    print(f"FAIL antenna/strict {reason}")
    sys.exit(1)


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    print(f"FAIL antenna/strict report parser error ({kind.__name__})")


sys.excepthook = crash


def micron(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Rule names and ratio properties of the deck
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]
LEVELS = {}
for index, (level, short) in enumerate(METALS):
    total = "m1_ratio" if index == 0 else f"sum_m1_{short}"
    for rule in ("Ant.b", "Ant.e"):
        LEVELS[f"{rule}_{level}"] = (rule, index, level, f"{short}_ratio", total)
for index, (level, short) in enumerate(VIAS):
    total = "sum_v1" if index == 0 else f"sum_v1_{short}"
    for rule in ("Ant.d", "Ant.f"):
        LEVELS[f"{rule}_{level}"] = (rule, index, level, f"{short}_ratio", total)
SHAPE_RULES = {"Ant.a": "GatPoly", "Ant.c": "Cont"}
DIODE_RULES = {"Ant.g", "Ant.h", "Ant.i"}
EXPECTED = set(LEVELS) | set(SHAPE_RULES) | DIODE_RULES

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    stop(f"report not read: {error}")
if root.tag != "report-database":
    stop(f"{report} is not a marker database")
if root.findtext("top-cell") != topcell:
    stop(f"report is of cell {root.findtext('top-cell')}, not {topcell}")

# Categories and limits
limits = {}
for category in root.findall("categories/category"):
    name = category.findtext("name", "").strip("'")
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", ""))
    limits[name] = float(found.group(1)) if found else None
missing = sorted(EXPECTED - set(limits))
if missing:
    stop(f"report lacks {len(missing)} of the deck's rules, first {missing[0]}")
items = root.find("items")
if items is None:
    stop("report has no item list")

# Markers, grouped by place
places = {}
markers = 0
for item in items.findall("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in limits:
        stop(f"marker of unknown rule '{rule}'")
    cell = item.findtext("cell", "")
    try:
        markers += int(item.findtext("multiplicity", "1"))
    except ValueError:
        stop(f"unparsed multiplicity of a {rule} marker")
    ratios = {}
    box = None
    for value in item.findall("values/value"):
        text = value.text or ""
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            try:
                ratios[found.group(1)] = float(found.group(2))
            except ValueError:
                stop(f"unparsed ratio '{text}'")
            continue
        found = re.fullmatch(r"(polygon|box|edge-pair|edge): \((.*)\)", text)
        numbers = re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", found.group(2)) if found else []
        if not numbers or len(numbers) % 2:
            stop(f"unparsed marker value '{text}'")
        xs = [float(x) for x in numbers[0::2]]
        ys = [float(y) for y in numbers[1::2]]
        box = (min(xs), min(ys), max(xs), max(ys))
    if box is None:
        stop(f"{rule} marker without a shape")
    if rule in LEVELS and ratios.get("has_diode", 0) != 0:
        stop(f"{rule} marker with has_diode {ratios['has_diode']}, the strict deck sets none")
    places.setdefault((cell, box), []).append((rule, ratios))

# Lines by place and rule
# Ant.b to Ant.f mark the gate, Ant.a and Ant.c the poly or contact shape.
lines = []
worst = None
kinds = {"gate": 0, "poly or contact shape": 0, "diode": 0}
allowed = []
for (cell, box), found in places.items():
    where = f"({micron(box[0])}, {micron(box[1])})-({micron(box[2])}, {micron(box[3])})"
    if cell != topcell:
        where += f" in cell {cell}"
    rules = {}
    for rule, ratios in found:
        rules.setdefault(LEVELS[rule][0] if rule in LEVELS else rule, []).append((rule, ratios))
    within = set(rules) == {"Ant.b"} and all(
        max(ratios[LEVELS[rule][3]], ratios[LEVELS[rule][4]]) <= allowance * limits[rule]
        for rule, ratios in rules["Ant.b"]
        if LEVELS[rule][3] in ratios and LEVELS[rule][4] in ratios and limits[rule] is not None)
    if within:
        allowed.append(max(ratios[LEVELS[rule][4]] for rule, ratios in rules["Ant.b"]))
    elif any(family not in SHAPE_RULES and family not in DIODE_RULES for family in rules):
        kinds["gate"] += 1
    elif any(family in SHAPE_RULES for family in rules):
        kinds["poly or contact shape"] += 1
    else:
        kinds["diode"] += 1

    for family, entries in sorted(rules.items()):
        if family in DIODE_RULES:
            limit = limits[family]
            lines.append((0, f"{family:<6} {'diode':<19} {where}"
                             + (f"  limit {limit:g}" if limit is not None else "")))
            continue
        if family in SHAPE_RULES:
            for rule, ratios in entries:
                if "ratio" not in ratios:
                    stop(f"{rule} marker at {where} lacks its ratio")
                value = ratios["ratio"]
                lines.append((value, f"{family:<6} {SHAPE_RULES[family]:<19} {where}  ratio {value:.2f}, "
                                     f"limit {limits[family]:g}"))
                if worst is None or value > worst[0]:
                    worst = (value, SHAPE_RULES[family], box)
            continue
        entries.sort(key=lambda entry: LEVELS[entry[0]][1])
        levels = [LEVELS[rule][2] for rule, _ in entries]
        own = []
        totals = []
        for rule, ratios in entries:
            _, _, level, key, total = LEVELS[rule]
            if key not in ratios or total not in ratios:
                stop(f"{rule} marker at {where} lacks {key} or {total}")
            own.append((ratios[key], level))
            totals.append(ratios[total])
        value, level = max(own, key=lambda pair: pair[0])
        span = f"{levels[0]}..{levels[-1]}" if len(levels) > 1 else levels[0]
        total = f"{min(totals):.2f}" if min(totals) == max(totals) else f"{min(totals):.2f}..{max(totals):.2f}"
        lines.append((value, f"{family:<6} {span:<19} {where}  {level} {value:.2f}, "
                             f"cumulative {total}, limit {limits[entries[0][0]]:g}"
                             + (f", within {allowance * limits[entries[0][0]]:g}" if within else "")))
        if not within and (worst is None or value > worst[0]):
            worst = (value, level, box)

for _, line in sorted(lines, key=lambda line: -line[0]):
    print(line)

# Result
if markers == 0:
    print("PASS antenna/strict 0 markers")
    sys.exit(0)
if allowed:
    spread = f"{min(allowed):.2f}" if min(allowed) == max(allowed) else f"{min(allowed):.2f} to {max(allowed):.2f}"
    print(f"{len(allowed)} gate{'s' if len(allowed) != 1 else ''} over the metal ratio limit and within "
          f"{allowance:g} times it, cumulative {spread}")
if not any(kinds.values()):
    print(f"PASS antenna/strict {markers} markers, all at gates within the allowance")
    sys.exit(0)
counts = [f"{number} {kind}{'s' if number != 1 else ''} over {'a rule' if kind == 'diode' else 'the ratio'}"
          for kind, number in kinds.items() if number]
result = f"FAIL antenna/strict {' and '.join(counts)} ({markers} markers)"
if worst:
    result += f", worst {worst[0]:.2f} on {worst[1]} at ({micron(worst[2][0])}, {micron(worst[2][1])})"
print(result)
sys.exit(1)
PYTHON
