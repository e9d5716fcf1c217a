#!/usr/bin/env python3
"""Small routed DEF with a supply grid, whole or changed."""

import random
import sys

ROW = 270
ROWS = 12
LEFT = 1080
RIGHT = 21060
STRIPES = [4000, 11000, 18000]
VIAS = [
    "- via1_2_19980_18_1_555_36_36 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 "
    "+ ENCLOSURE 0 0 2 0 + ROWCOL 1 555 ;",
    "- VIA23_1_4_114_114 + RECT M2 ( -185 -9 ) ( 185 9 ) + RECT M3 ( -180 -14 ) ( 180 14 ) "
    "+ RECT V2 ( 162 -9 ) ( 180 9 ) + RECT V2 ( -180 -9 ) ( -162 9 ) ;",
    "- via7_8_1000_54_1_4_114_114 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 82 82 "
    "+ ENCLOSURE 0 0 11 0 + ROWCOL 1 4 ;",
    "- via8_9_1000_1000_9_9_114_114 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 "
    "+ ENCLOSURE 0 24 24 20 + ROWCOL 9 9 ;",
]


def supply_lines(net, variant):
    """Wiring of one supply net, one path a line"""
    lines = []
    middle = (LEFT + RIGHT) // 2
    for row in range(ROWS + 1):
        if (row % 2 == 0) != (net == "VDD"):
            continue
        y = 1080 + row * ROW
        width = 14 if variant == "narrow" and net == "VSS" and row == 3 else 18
        if variant == "notch" and net == "VDD" and row == 4:
            lines.append(f"M1 18 + SHAPE FOLLOWPIN ( {LEFT} {y} ) ( {middle - 40} * )")
            lines.append(f"M1 18 + SHAPE FOLLOWPIN ( {middle + 40} {y} ) ( {RIGHT} * )")
        else:
            lines.append(f"M1 18 + SHAPE FOLLOWPIN ( {LEFT} {y} ) ( {RIGHT} * )")
        lines.append(f"M2 {width} + SHAPE FOLLOWPIN ( {LEFT} {y} ) ( {RIGHT} * )")
        lines.append(f"M1 0 + SHAPE FOLLOWPIN ( {middle} {y} ) via1_2_19980_18_1_555_36_36")
        for x in STRIPES:
            lines.append(f"M2 0 + SHAPE STRIPE ( {x + (500 if net == 'VSS' else 0)} {y} ) VIA23_1_4_114_114")
    offset = 0 if net == "VDD" else 2000
    lines.append(f"M8 1000 + SHAPE STRIPE ( {LEFT} {2000 + offset} ) ( {RIGHT} * )")
    lines.append(f"M8 1000 + SHAPE STRIPE ( {LEFT} {3500 + offset} ) ( {RIGHT} * )")
    for x in STRIPES:
        lines.append(f"M9 1000 + SHAPE STRIPE ( {x + offset // 4} 1080 ) ( * 4320 )")
        lines.append(f"M8 0 + SHAPE STRIPE ( {x + offset // 4} {2000 + offset} ) via8_9_1000_1000_9_9_114_114")
        lines.append(f"M7 0 + SHAPE STRIPE ( {x + offset // 4} {2000 + offset} ) via7_8_1000_54_1_4_114_114 DO 1 BY 2 STEP 0 500")
    return lines


def main():
    variant = sys.argv[1] if len(sys.argv) > 1 else "whole"
    out = sys.stdout
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tpmi ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    out.write(f"DIEAREA ( 0 0 ) ( {RIGHT + 1080} 5400 ) ;\n")
    out.write(f"VIAS {len(VIAS)} ;\n")
    for via in VIAS:
        out.write(f"    {via}\n")
    out.write("END VIAS\n")
    out.write("COMPONENTS 2 ;\n    - u_a INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;\n"
              "    - u_b INVx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;\nEND COMPONENTS\n")

    # supply pins on M9
    out.write("PINS 3 ;\n")
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        out.write(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n")
        offset = 0 if net == "VDD" else 500
        if variant == "pin" and net == "VSS":
            offset += 36
        for x in STRIPES:
            out.write(f"      + PORT\n        + LAYER M9 ( -500 -1620 ) ( 500 1620 )\n"
                      f"        + FIXED ( {x + offset} 2700 ) N\n")
        out.write("      ;\n")
    out.write("    - a + NET a + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -12 -100 ) ( 12 100 )\n"
              "        + PLACED ( 0 2000 ) N ;\nEND PINS\n")

    # supply wiring, shuffled or cut short when asked
    if variant != "nosection":
        nets = ["VDD", "VSS"] if variant != "nonet" else ["VDD"]
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        for net in nets:
            lines = supply_lines(net, variant)
            if variant == "shuffled":
                random.Random(7).shuffle(lines)
            use = "POWER" if net == "VDD" else "GROUND"
            out.write(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}\n")
            for index, line in enumerate(lines):
                out.write(f"      {'+ ROUTED' if index == 0 else 'NEW'} {line}\n")
                if variant == "garbled" and net == "VSS" and index == 5:
                    out.write("      + SHAPES M3 ( 1 2 )\n")
            out.write("      ;\n")
        out.write("END SPECIALNETS\n")

    # one signal net, rerouted in the signal change
    route = "( 2000 2000 ) ( 9000 * )" if variant != "signal" else "( 2000 2000 ) ( 6000 * ) M3_M2 ( * 2540 ) ( 9000 * )"
    out.write("NETS 1 ;\n    - a ( PIN a ) ( u_a A ) ( u_b A ) + USE SIGNAL\n")
    out.write(f"      + ROUTED M2 {route} ;\nEND NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
