# Renames way 1 of the tag macros so that its path names no tag way.
s/\\u_tag1\.u_macro/\\u_tag_one.u_macro/
