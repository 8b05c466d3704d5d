# Steps 0 to 25 from the start state: the verdicts are compared in step 25 for every time and check
# word. Unrolled from constants, the AIG shrinks to about 900 nodes, which SAT sweeping proves in
# seconds, where a plain bounded model check took 2 to 15 minutes.
read_aiger design.aig
frames -F 26 -i
orpos
iprove
