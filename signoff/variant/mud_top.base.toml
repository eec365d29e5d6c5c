design = "designs/mud_top.json"
