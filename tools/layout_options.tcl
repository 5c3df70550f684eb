# laypnr options for the stages behind placement

# Bound the clock skew. Unbounded, laypnr's tree builder spends skew on timing,
# and it clocked the SRAMs about 120 ps ahead of the registers.
set cts_options {-max_skew 30}
