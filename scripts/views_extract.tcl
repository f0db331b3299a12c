# The extraction rewrites the routed wires in the database, so this session reads the layout and writes
# only the SPEF. The database is never written back.
read_db $::env(VIEWS_DB)

extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)

puts "VIEWS SPEF $::env(VIEWS_SPEF)"
