design = "designs/mud_top.eco.json"
