# Sphinx configuration for the Mantova-BRC documents

project = "Mantova-BRC"
master_doc = "index"
exclude_patterns = ["_build"]
