project = "Llandovery-OCU"
root_doc = "index"
master_doc = "index"
exclude_patterns = []
extensions = []
html_theme = "alabaster"
