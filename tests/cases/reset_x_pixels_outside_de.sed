s/vout_pix0 <= dith_de \? dith_pix0 : '0;/vout_pix0 <= dith_pix0;/
