# The kit's extra DRC rules run on one core and took over 45 minutes on the
# 6.9 mm2 top, so the top runs the main deck alone, as a release of a block
# over 10,000 cells does. The lane runs both.
[decks]
extra_rules = false
