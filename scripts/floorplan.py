# nextpnr --pre-place script: fixed sites for all 141 block RAMs.
#
# The LFE5U-85F has its 208 EBR sites in four rows (Y = 22, 46, 70, 82), 52
# per row at a pitch of two columns. Left to itself the placer filled rows 22
# and 70 almost completely and left 46 and 82 nearly empty, and the router's
# congestion peaked on the rows beside the full ones, because an EBR with
# both ports 36 bits wide brings about 100 signals into two columns
# (runs/routing_closure.md). This script spreads the blocks over all four
# rows and leaves about a third of the sites of each stretch empty:
#
#   row 22: packet buffer columns 4 to 7 (36 blocks) over sites 0 to 43, the
#           trace record FIFO (2) in two of its gaps, the forward FIFO (8)
#           side by side on sites 44 to 51
#   row 46: packet buffer columns 0 to 3 (36 blocks) across the whole row,
#           the gigabit buffers (3) in its last three gaps
#   row 70: FIFOs of links 2 and 3 (left, 14) and of links 6 and 7 (right, 14)
#   row 82: FIFOs of links 0 and 1 (left, 14) and of links 4 and 5 (right, 14)
#
# Group A's LVDS pins are on the left edge and group B's on the right, both
# between rows 68 and 92, so the FIFOs take the two lower rows, each group's
# on its own side, and the buffer the two upper rows, where no other logic
# competes for the routing. A buffer column is the nine blocks (one per
# bank) that hold the same 36 bits of every word, so its write data and read
# OR stay within one stretch of one row.
import re

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    sites.setdefault(location.y, []).append((location.x, bel))
for row in sites.values():
    row.sort()

if sorted(sites) != [22, 46, 70, 82] or any(len(row) != 52 for row in sites.values()):
    raise RuntimeError("floorplan: unexpected EBR site rows %s" % {y: len(r) for y, r in sites.items()})


def spread(y, first, last, count):
    """count sites of row y spread evenly over site indices first..last"""
    span = last - first + 1
    if count > span:
        raise RuntimeError("floorplan: %d blocks do not fit sites %d..%d" % (count, first, last))
    picked = [first + (2 * i + 1) * span // (2 * count) for i in range(count)]
    return [sites[y][i][1] for i in picked]


# The shell's 13 blocks. Left to the placer, the forward FIFO's eight were
# spread over 83 columns of row 22, which put a long gather into its 125 MHz
# byte reader, and they filled row 22's gaps between the buffer blocks.
SHELL_BLOCKS = ("forward.", "port.", "store.")

fifo = {}
buffer = {}
shell = []
# The script also runs before packing in CI. The wrapper instantiates DP16KD
# itself, so a PDPW16KD can only come from a unit that bypasses it.
for name, cell in ctx.cells:
    if cell.type == "PDPW16KD":
        raise RuntimeError("floorplan: block RAM %s is a PDPW16KD, not a DP16KD of cell_sram_2p" % name)
    if cell.type != "DP16KD":
        continue
    if name.startswith(SHELL_BLOCKS):
        shell.append(name)
        continue
    match = re.fullmatch(r"slice\.lane\[(\d)\]\.u_fifo\.rows\.ram\[(\d)\]\.block", name)
    if match:
        fifo[(int(match.group(1)), int(match.group(2)))] = name
        continue
    match = re.fullmatch(r"slice\.u_packet_buffer\.u_ram\.banks\[(\d)\]\.u_sram\.ram\[(\d)\]\.block", name)
    if match:
        buffer[(int(match.group(2)), int(match.group(1)))] = name
        continue
    raise RuntimeError("floorplan: block RAM %s belongs to no known unit" % name)

forward = sorted(name for name in shell if name.startswith("forward."))
port = sorted(name for name in shell if name.startswith("port."))
store = sorted(name for name in shell if name.startswith("store."))
if (len(forward), len(port), len(store)) not in ((8, 3, 2), (0, 0, 0)):
    raise RuntimeError("floorplan: expected 8 forward, 3 port and 2 store blocks, found %d, %d and %d"
                       % (len(forward), len(port), len(store)))

if len(fifo) != 56 or len(buffer) != 72:
    raise RuntimeError("floorplan: expected 56 FIFO and 72 buffer blocks, found %d and %d"
                       % (len(fifo), len(buffer)))

plan = []

# Link FIFOs, seven blocks each
for side, links, first, last in (("A", range(0, 4), 0, 20), ("B", range(4, 8), 31, 51)):
    for row, pair in ((82, links[0:2]), (70, links[2:4])):
        blocks = [fifo[(link, index)] for link in pair for index in range(7)]
        row_sites = spread(row, first, last, 14)
        if side == "B":
            row_sites = row_sites[::-1]
        plan += list(zip(blocks, row_sites))

# Packet buffer, one column (nine banks) after another. Row 22 keeps its
# right end (sites 44 to 51) for the forward FIFO.
columns = [buffer[key] for key in sorted(buffer)]
buffer_sites = spread(46, 0, 51, 36) + spread(22, 0, 43, 36)
plan += list(zip(columns, buffer_sites))

# Shell blocks: the forward FIFO side by side at the right end of row 22,
# the trace record FIFO in the first free sites of row 22 (the SDRAM pins are
# on the top edge, left of the middle) and the gigabit buffers in the last
# free sites of row 46 (the RGMII pins are on the right edge at rows 32 to 44).
if forward:
    taken = set(buffer_sites)
    plan += list(zip(forward, [site for _, site in sites[22][44:52]]))
    row22_free = [site for _, site in sites[22][0:44] if site not in taken]
    plan += list(zip(store, row22_free[:2]))
    row46_free = [site for _, site in sites[46] if site not in taken]
    plan += list(zip(port, row46_free[-3:]))

used = [bel for _, bel in plan]
if len(set(used)) != len(plan):
    raise RuntimeError("floorplan: a site was given twice")

for name, bel in plan:
    ctx.cells[name].setAttr("BEL", bel)

print("floorplan: %d block RAMs given fixed sites" % len(plan))
