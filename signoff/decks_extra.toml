# Every rule of the kit's decks, for a drc run of its own
[decks]
extra_rules = true
