design = "designs/mud_head.eco.json"
