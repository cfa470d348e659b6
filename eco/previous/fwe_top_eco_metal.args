# The ID select (eco_net_4) takes the decode set by the held request word, beside the NAND2xp33 that drives
# _10565_, whose 61 um tap to the read set broke the 0.32 ns slew limit at SS. The ID bits' own gates take the read
# set by the response register.
--cone-set eco_net_4=decode eco_net_6=read eco_net_8=read
# The old next-state nets of both ID bits come from OAI32xp33 gates, each read through one inverter in the read set.
--tap-inverter _10596_=read _10607_=read
