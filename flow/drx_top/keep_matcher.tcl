# the matcher is mapped as a module of its own. Mapped with the rest of the flat top, ABC rebuilt it around
# selections of 700 to 1,004 loads and the top grew to 48,331 cells, which overflowed the strip's global route.
yosys setattr -mod -set keep_hierarchy 1 drx_matcher*
yosys select -count A:keep_hierarchy
