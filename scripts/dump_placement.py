# nextpnr --pre-route script: writes the placed location of every cell as JSON
import json
import os

locations = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    locations[name] = [location.x, location.y]

with open(os.environ.get("PLACEMENT_JSON", "placement.json"), "w") as handle:
    json.dump(locations, handle)
