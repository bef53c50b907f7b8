# Layout picture of the GDS, every layer with KLayout's default colours

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1000)
