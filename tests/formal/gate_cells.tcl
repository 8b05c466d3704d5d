# A unit in Yosys gate cells, the form in which the equivalence checker takes a changed copy (run by yosys -c)

set top $::env(FORMAL_TOP)

yosys read_slang --top $top --ignore-assertions {*}$::env(FORMAL_FILES)
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_dff -nodffe -nosdff
yosys memory_map
yosys techmap

# The checker refuses an x in gate cells, and the frontend leaves x as the default of case
# selections, so these bits become 0 here. The reference keeps them as x and the job holds the copy
# to every value that they could take, so a 0 that mattered would fail the check.
yosys setundef -zero
yosys opt_clean -purge
yosys write_verilog -noexpr -noattr $::env(FORMAL_OUT)
