#!/usr/bin/env python3
# The flow's floorplan settings of one configuration against its outline targets, before anything is
# built: python3 flow/check_outline.py, with the flow's settings in the environment and FLOW_VARIANT
# empty (the base and its revisions) or compact.
#
# The base keeps the specification's 3:2 outline from 46% starting utilization, fixed at the RTL
# freeze. The compact derivative has its own outline in their place (doc/plan.rst, Compact
# derivative): 3:2, at most 20,582.5 um2, 63% starting utilization, and a bank band that fits its core
# with channels of at most 9.7 um.
import os
import sys

TARGETS = {
    "": {"name": "meshwork_thf", "utilization": 46.0, "outline": (202.878, 135.270), "max_area": None},
    "compact": {"name": "meshwork_thf_compact", "utilization": 63.0, "outline": None, "max_area": 20582.5},
}
ASPECT = 1.5
MAX_CHANNEL_UM = 9.7
SITE_UM = 0.054
ROW_UM = 0.27
BANK_WIDTH_UM = 8.36

variant = os.environ.get("FLOW_VARIANT", "")
if variant not in TARGETS:
    sys.exit(f"check_outline: unknown FLOW_VARIANT {variant!r}")
target = TARGETS[variant]
misses = []


def report(topic, ok, text):
    print(f"{'PASS' if ok else 'MISS'} {topic}: {text}")
    if not ok:
        misses.append(topic)


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_outline: the setting {name} is missing")
    return os.environ[name]


try:
    utilization = float(setting("CORE_UTILIZATION"))
    margin = float(setting("CORE_MARGIN_UM"))
    aspect = float(setting("DIE_ASPECT"))
    outline = [float(value) for value in setting("DIE_OUTLINE_UM").split()]
    channel = float(setting("MACRO_CHANNEL_UM"))
    pair_gap = float(setting("MACRO_PAIR_GAP_UM"))
    halo = float(setting("MACRO_HALO_UM"))
except ValueError as error:
    sys.exit(f"check_outline: a setting is not a number: {error}")
if len(outline) != 2:
    sys.exit(f"check_outline: DIE_OUTLINE_UM must give a width and a height, not {setting('DIE_OUTLINE_UM')!r}")
width, height = outline

report("utilization", utilization == target["utilization"],
       f"{target['name']}: CORE_UTILIZATION {utilization:g}%, target {target['utilization']:g}%")
report("aspect setting", aspect == ASPECT, f"DIE_ASPECT {aspect:g}, target {ASPECT:g}")
ratio = width / height
report("outline", abs(ratio - ASPECT) <= 0.01 * ASPECT, f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, 3:2 within 1%")
if target["outline"] is not None:
    report("outline", (width, height) == target["outline"],
           f"die {width:.3f} x {height:.3f} um, fixed at {target['outline'][0]:.3f} x {target['outline'][1]:.3f} um")
if target["max_area"] is not None:
    report("die area", width * height <= target["max_area"], f"{width * height:.1f} um2, at most {target['max_area']:.1f} um2")
sites = (width - 2 * margin) / SITE_UM
rows = (height - 2 * margin) / ROW_UM
report("grid", abs(sites - round(sites)) < 1e-6 and abs(rows - round(rows)) < 1e-6,
       f"core of {sites:.3f} sites and {rows:.3f} rows inside a {margin:g} um margin")
band = 6 * (2 * BANK_WIDTH_UM + channel) + 5 * pair_gap + 2 * halo
report("band", band <= width - 2 * margin and channel <= MAX_CHANNEL_UM,
       f"six bank pairs with {channel:g} um channels and halos take {band:.2f} of {width - 2 * margin:.2f} um; channel at most {MAX_CHANNEL_UM} um")
print(f"check_outline {target['name']}: {len(misses)} misses" + (f" ({', '.join(sorted(set(misses)))})" if misses else ""))
sys.exit(1 if misses else 0)
