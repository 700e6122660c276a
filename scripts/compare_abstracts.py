"""Compare the outline and pins of two abstracts of one macro.

Usage: compare_abstracts.py OLD.lef NEW.lef

Each pin's direction, use, and every port shape (layer and rectangle) must
be the same in both, supply pins included, and so must the macro's class,
size and origin, and the order in which the pins are written. Obstructions
follow the routing and are not compared. Prints one PASS or FAIL line for
each item and exits 1 on any difference.
"""
import re
import sys


def parse(path):
    macro = {"size": None, "origin": None, "class": None, "pins": {}, "order": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "SIZE":
                macro["size"] = (words[1], words[3])
            elif key == "ORIGIN" and pin is None:
                macro["origin"] = tuple(words[1:3])
            elif key == "CLASS" and pin is None and not in_obs:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                macro["order"].append(pin)
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and key == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and key == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                numbers = [n for n in words[1:] if re.match(r"^-?[0-9.]+$", n)]
                macro["pins"][pin]["shapes"].append((layer, tuple(float(n) for n in numbers)))
    if macro["size"] is None:
        raise SystemExit(f"FAIL abstracts: no SIZE in {path}")
    return macro


def main():
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    failures = 0

    def judge(name, same, detail):
        nonlocal failures
        print(f"{'PASS' if same else 'FAIL'} {name}: {detail}")
        failures += 0 if same else 1

    judge("outline", old["size"] == new["size"] and old["origin"] == new["origin"],
          f"{old['size'][0]} x {old['size'][1]} um against {new['size'][0]} x {new['size'][1]} um")
    judge("class", old["class"] == new["class"], f"{old['class']} against {new['class']}")
    judge("pin set", set(old["pins"]) == set(new["pins"]),
          f"{len(old['pins'])} pins against {len(new['pins'])}"
          + "".join(f"; only in the old: {p}" for p in sorted(set(old["pins"]) - set(new["pins"]))[:5])
          + "".join(f"; only in the new: {p}" for p in sorted(set(new["pins"]) - set(old["pins"]))[:5]))
    judge("pin order", old["order"] == new["order"], "the order in which the pins are written")

    for kind, pins in (("signal pins", [p for p in old["order"] if old["pins"][p]["use"] not in ("POWER", "GROUND")]),
                       ("supply pins", [p for p in old["order"] if old["pins"][p]["use"] in ("POWER", "GROUND")])):
        pins = [p for p in pins if p in new["pins"]]
        differing = []
        for name in pins:
            a, b = old["pins"][name], new["pins"][name]
            if (a["direction"], a["use"], sorted(a["shapes"])) != (b["direction"], b["use"], sorted(b["shapes"])):
                differing.append(name)
        shapes = sum(len(old["pins"][p]["shapes"]) for p in pins)
        judge(kind, not differing,
              f"{len(pins) - len(differing)} of {len(pins)} ({shapes} shapes) with the same direction, use, layers and shapes"
              + (f"; first that differ: {', '.join(differing[:5])}" if differing else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
