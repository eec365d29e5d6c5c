design = "designs/mud_head.json"
