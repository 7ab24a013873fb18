#!/usr/bin/env python3
# ============================================================================
# bad_antenna.py
# Writes a gate whose diode is reached only on Metal3
# ============================================================================

import os
import sys

import klayout.db as kdb

if len(sys.argv) != 2:
    sys.exit("usage: bad_antenna.py FOLDER")

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TOP = "antenna_case"

# Layers as the kit's antenna deck reads them
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)

# Geometry in um. The Metal2 wire gives a ratio near 400 on the inverter's
# gate (0.24 um2), above Ant.b (200) and far below Ant.e (20000).
VIA_SIZE    = 0.19
WIRE_WIDTH  = 0.40
WIRE_END    = 240.0
DIODE_X     = 242.0
PLAIN_X     = 260.0

# Via1 on each cell's A pin, in cell coordinates
INV_PIN     = (0.4675, 1.685)
DIODE_PIN   = (0.505, 2.1)

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
kit = kdb.Layout()
kit.read(KIT_GDS)

layout = kdb.Layout()
layout.dbu = kit.dbu
top = layout.create_cell(TOP)


def copy_cell(name):
    cell = layout.create_cell(name)
    cell.copy_tree(kit.cell(name))
    return cell


inverter = copy_cell("sg13g2_inv_1")
diode = copy_cell("sg13g2_antennanp")


def place(cell, x, y):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))


def shape(layer, left, bottom, right, upper):
    top.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, upper))


def via(layer, x, y):
    half = VIA_SIZE / 2
    shape(layer, x - half, y - half, x + half, y + half)


# ----------------------------------------------------------------------------
# Gate input with a long Metal2 wire
# ----------------------------------------------------------------------------
def gate_with_wire(x):
    place(inverter, x, 0.0)
    pin_x, pin_y = x + INV_PIN[0], INV_PIN[1]
    via(VIA1, pin_x, pin_y)
    start = pin_x - VIA_SIZE / 2 - 0.05
    shape(METAL2, start, pin_y - WIRE_WIDTH / 2, x + WIRE_END, pin_y + WIRE_WIDTH / 2)
    return pin_y


# ----------------------------------------------------------------------------
# Diode case
# ----------------------------------------------------------------------------
# The diode's own Metal2 stub stays 2 um clear of the wire, so that the net
# reaches the diode only through the Metal3 strap.
wire_y = gate_with_wire(0.0)
place(diode, DIODE_X, 0.0)

diode_x, diode_y = DIODE_X + DIODE_PIN[0], DIODE_PIN[1]
via(VIA1, diode_x, diode_y)
shape(METAL2, diode_x - 0.15, wire_y - 0.15, diode_x + 0.15, diode_y + 0.145)

up_x = WIRE_END - 0.05 - VIA_SIZE / 2
via(VIA2, up_x, wire_y)
via(VIA2, diode_x, wire_y)
shape(METAL3, up_x - 0.145, wire_y - 0.15, diode_x + 0.145, wire_y + 0.15)

# ----------------------------------------------------------------------------
# Plain case
# ----------------------------------------------------------------------------
# The check finds each case in the reports by its gate's x (0.65 um and
# 260.65 um), so the inverters must stay where they are.
gate_with_wire(PLAIN_X)

os.makedirs(sys.argv[1], exist_ok=True)
layout.write(os.path.join(sys.argv[1], f"{TOP}.gds"))
