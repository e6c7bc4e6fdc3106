# No connection: the metal-only stage must route nothing and change no cell
