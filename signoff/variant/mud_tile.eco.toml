design = "designs/mud_tile.eco.json"
