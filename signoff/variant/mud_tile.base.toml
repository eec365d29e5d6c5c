design = "designs/mud_tile.json"
