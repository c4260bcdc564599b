# port cells at the places of the base's final layout
set port_places_def $repo/build/$base_level/final.def
